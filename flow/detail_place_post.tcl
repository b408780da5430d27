# ============================================================================
# detail_place_post.tcl : SLVT sweep and report after detailed placement
# ============================================================================

source $::env(FLOW_DIR)/vt_swap.tcl
estimate_parasitics -placement
slvt_swap placement 30 6

source $::env(FLOW_DIR)/place_report.tcl
