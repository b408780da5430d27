# ============================================================================
# global_place_post.tcl : scan chains and report after global placement
# ============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/place_report.tcl
