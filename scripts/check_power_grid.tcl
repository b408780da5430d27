# ============================================================================
# check_power_grid.tcl : supply connectivity of the grid, taps and macros
# ============================================================================

# Standard cells are taken out first. Before detailed placement they sit off
# the rows, and every one of them would read as unconnected.
set odb_file $::env(ODB)
if {![file exists $odb_file]} {
  puts "check_power_grid: FAIL, no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

set removed 0
set macros 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] == "CORE_WELLTAP"} {
    incr taps
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Connectivity per rail
# ----------------------------------------------------------------------------

set failed {}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failed "$net missing"
    continue
  }
  if {[catch {check_power_grid -net $net} message]} {
    lappend failed "$net: $message"
  }
}

if {$macros == 0 || $taps == 0} {
  lappend failed "nothing to check ($macros macros, $taps taps)"
}
if {[llength $failed]} {
  puts "check_power_grid: FAIL, [join $failed {, }]"
  exit 1
}
puts "check_power_grid: PASS, VDD and VSS connected over $macros macros and $taps taps ($removed standard cells left out)"
