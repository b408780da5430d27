# ============================================================================
# global_route_post.tcl : hold repair on the global routes
# ============================================================================

# In run R2p the routed tree spread the registers over 259 ps at SS against
# 65 ps on the placement estimate. Trunk nets of the gated branches took
# detours in global routing (clknet_3_3_0_clk: 76 um of half perimeter,
# 246 um of guides), and the leaves behind them came up to 170 ps late.
# Trimming the leaves again here (trial E7) added 10,209 delay cells in its
# first pass and left the arrivals at 726 to 880 ps, and its second pass
# ended at 751 to 1,067 ps, so the trim stays at the tree stage.
#
# Hold is repaired on the routed clock and wires instead, with the bounds
# of the tree stage. The SLVT sweep is left out here: in E7 the resizer
# stopped after it with EST-0104 (inconsistent parasitics state), since
# the sweep changes masters outside the resizer.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) \
  -allow_setup_violations \
  -max_repairs_per_pass $::env(HOLD_REPAIR_PER_PASS) \
  -max_passes $::env(HOLD_REPAIR_PASSES) \
  -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PCT) -verbose
set shift_parasitics global_routing
source $::env(FLOW_DIR)/shift_hold.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
