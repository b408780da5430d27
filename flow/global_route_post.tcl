# ============================================================================
# global_route_post.tcl : setup and hold on the global routes
# ============================================================================

# In run R2p the routed tree spread the registers over 259 ps at SS against
# 65 ps on the placement estimate. Trunk nets of the gated branches took
# detours in global routing (clknet_3_3_0_clk: 76 um of half perimeter,
# 246 um of guides), and the leaves behind them came up to 170 ps late.
# Trimming the leaves again here (trial E7) added 10,209 delay cells in its
# first pass and left the arrivals at 726 to 880 ps, and its second pass
# ended at 751 to 1,067 ps, so the trim stays at the tree stage.
#
# Setup and hold are taken up again on the routed clock and wires instead.
# Paths short of setup take SLVT cells, and hold is repaired with the
# bounds of the tree stage.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/vt_swap.tcl
slvt_swap global_routing 0 2
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) \
  -allow_setup_violations \
  -max_repairs_per_pass $::env(HOLD_REPAIR_PER_PASS) \
  -max_passes $::env(HOLD_REPAIR_PASSES) \
  -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PCT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
