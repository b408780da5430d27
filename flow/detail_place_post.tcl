# ============================================================================
# detail_place_post.tcl : SLVT sweep, setup repair and report
# ============================================================================

source $::env(FLOW_DIR)/vt_swap.tcl
estimate_parasitics -placement
slvt_swap placement 30 6

# Setup repair of the worst endpoints
# The sweep leaves the few deepest paths of the drain pick short of the
# margin. The resizer then works only on the worst endpoint of each pass
# (-repair_tns 0), which took under three minutes on run P22's database,
# and the cells it sized or added are legalized again.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 200
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/place_report.tcl
