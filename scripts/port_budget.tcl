# ============================================================================
# port_budget.tcl : part of each port budget that the block uses
# ============================================================================

proc fail {message} {
  puts "port_budget: FAIL $message"
  exit 2
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set odb_file [required PORT_ODB]
set corner   [required PORT_CORNER]
set sdc_file [required RRU_SDC]
set platform [required FLOW_HOME]/platforms/asap7
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints of mode func
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
if {[catch {read_corner_libraries $platform $corner} message]} {
  fail $message
}
read_db $odb_file

if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
  set parasitics "SPEF $::env(PORT_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# An estimate made before set_load keeps the output nets without their load,
# so it is made again once the constraints are read.
if {![info exists ::env(PORT_SPEF)] || $::env(PORT_SPEF) eq ""} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Groups and their budgets
# ----------------------------------------------------------------------------

# Budgets of the specification, section 9, as the constraints set them
set groups {
  "mac inputs"   380 {mac_tx_valid mac_tx_data* mac_rx_ready}
  "mac outputs"  380 {mac_tx_ready mac_rx_valid mac_rx_data*}
  "xbar inputs"  470 {xbar_in_valid xbar_in_plane* xbar_in_data*}
  "xbar outputs" 470 {xbar_eg_valid xbar_eg_plane* xbar_eg_data* xbar_in_credit*}
  "die inputs"   510 {die_rst_n die_credit* die_link_down* die_time*}
  "scan inputs"  470 {scan_in*}
  "scan outputs" 470 {scan_out*}
}

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set uncertainty 28.0

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The block's part is the period less the setup uncertainty and the budget.
# It uses that part less the worst setup slack of the group's ports.
puts "Port budgets at $corner in mode func, $parasitics."
puts [format "%-13s %7s %7s %8s %7s  %s" group "budget" "part" "slack" "used" "worst port"]
foreach {group budget patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set point [expr {$side eq "-from" ? "startpoint" : "endpoint"}]
  set paths [find_timing_paths $side $ports -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path at the $group"
  }
  set slack [get_property [lindex $paths 0] slack]
  set port [get_full_name [get_property [lindex $paths 0] $point]]
  set part [expr {$period - $uncertainty - $budget}]
  puts [format "%-13s %7.1f %7.1f %8.1f %7.1f  %s" $group $budget $part $slack \
    [expr {$part - $slack}] $port]
}
puts "port_budget: done"
