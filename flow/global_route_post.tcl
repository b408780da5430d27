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
#
# The buffers of a repair are legalized and routed after it, and in run P41
# one net into u_spray/drop_event still had 972.9 ps of slew on its new
# route, so the repair runs again on the routes that the last one left
# (GRT_REPAIR_ROUNDS).
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  utl::info FLW 980 "global route repair: round $round"
  repair_design -verbose

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Clock nets and leaf balance
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_split.tcl
source $::env(FLOW_DIR)/route_trim.tcl

check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators -format end \
  > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
