# ============================================================================
# cts_post.tcl : timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
