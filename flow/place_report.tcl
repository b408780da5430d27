# ============================================================================
# place_report.tcl : setup summary at the slow corner after placement
# ============================================================================

# The stock metrics report takes minutes at this size and is switched off,
# so the placement steps print this short summary in their logs instead.
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
