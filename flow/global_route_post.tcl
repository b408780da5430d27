# ============================================================================
# global_route_post.tcl : design repair on the global routes
# ============================================================================

# The global routes of the bank array's long nets came out three to four
# times their half perimeter (run G29: 106 um of half perimeter and 435 um
# of route on a flit macro's select buffer), so slews that the placement
# estimate put at 100 to 300 ps read 500 to 1,100 ps on the routes, and the
# tree stage's repair never saw them. Slew and load are repaired here on
# the global-route parasitics, outside incremental routing, in which the
# same repair checked about 600 nets a minute against 7,000. Setup repair
# on these parasitics made under one move a minute in G29 and is left to
# the ECO on the routed database, as is hold.
estimate_parasitics -global_routing
repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock leaves on the global routes
# ----------------------------------------------------------------------------

# The tree stage trims the leaves on the placement estimate, which knows
# nothing of the routes' detours. In run R9 a few clock nets were routed at
# two to three times their Steiner length: sign-off put the leaves behind
# clkbuf_6_54_0 at 902 ps against the tree stage's 613 ps, and the drain
# pick's launch 268 ps after its capture. The arrivals on the global routes
# came within 40 ps of sign-off's for every clock pin, so the leaves are
# trimmed again on them. The global router's incremental mode refuses the
# estimate (EST-0005, run P34), and cells made outside it stopped its end
# (signal 11, run R7), so the block is routed again in full after the trim.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
source $::env(FLOW_DIR)/clock_trim.tcl
trim_leaves 1 0 0.9 global_routing
detailed_placement
check_placement -verbose
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators -format end \
  > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
