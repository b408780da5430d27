# ============================================================================
# global_place_post.tcl : scan chains and report after global placement
# ============================================================================

# The steering blockages of global_place_pre.tcl serve the global placer
# only.
if {![info exists ::steer_blockages] || [llength $::steer_blockages] != 5} {
  utl::error FLW 959 "the five steering blockages of global_place_pre.tcl are missing"
}
foreach blockage $::steer_blockages {
  odb::dbBlockage_destroy $blockage
}
set ::steer_blockages {}

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/place_report.tcl
