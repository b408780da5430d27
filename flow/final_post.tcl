# ============================================================================
# final_post.tcl : timing at each corner from the extracted parasitics
# ============================================================================

# The stock report reads the SPEF once for all corners, which left hold at
# the fast corner a few ps off sign-off. Each corner reads it on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/6_corners.rpt
report_wns -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  puts "\nCorner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 20 -format end -digits 1
  report_checks -path_delay max -corner $corner -digits 1
  report_checks -path_delay min -corner $corner -digits 1
}
sta::redirect_file_end
