# ============================================================================
# cts_post.tcl : SRAM clocks and timing repair after the clock tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net  [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 932 "SRAM clock $inst_name/$pin_name has lost its net $net_name"
  }
  [$inst findITerm $pin_name] connect $net
}
utl::info FLW 933 "clock tree: [llength $::sram_clock_pins] SRAM clock pins joined"

# A clock gate can sit far from its SRAM, and the tree builder never saw
# that wire, so long ones get buffers here.
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
