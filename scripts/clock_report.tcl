# ============================================================================
# clock_report.tcl : insertion delay and port register skew
# ============================================================================

# One corner a session, as sign-off times it: with both corners loaded, a
# path's arrival would mix them.
proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set odb_file    [required CLOCK_ODB]
set corner      [required CLOCK_CORNER]
set report_file [required CLOCK_REPORT]
set sdc_file    [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/rru.sdc"}]
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

switch $corner {
  slow    { set process SS }
  typical { set process TT }
  fast    { set process FF }
  default { fail "corner $corner is not slow, typical or fast" }
}

set platform $flow_home/platforms/asap7
source $platform/liberty_suppressions.tcl
# The kit holds a later SIMPLE library at FF beside the one the flow reads,
# so each group is named by the release that the platform uses.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {L R SL} {
  foreach {group release} $releases {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.*]
    if {[llength $libraries] != 1} {
      fail "found [llength $libraries] Liberty files for $group ${vt}VT $process"
    }
    read_liberty [lindex $libraries 0]
  }
}

# The SRAMs have a typical view only, which serves every corner.
foreach library [glob $platform/lib/NLDM/fakeram7_*.lib $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $library
}
read_db $odb_file

# Before the tree, the clock port drives the registers itself, and the
# constraints' mean arrival would then time a propagated clock on that net,
# which takes tens of gigabytes.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isClocked]} {
      fail "[[$iterm getInst] getName] hangs on port [$bterm getName]: no tree is built"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set clock [lindex [all_clocks] 0]
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

set clock_name [get_name $clock]
set period [get_property $clock period]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Each register's arrival is midway between its early and late arrival.
# Clock gates pass the clock on and are no sinks; SRAMs are listed apart.
report_worst_slack -max
set arrival [dict create]
set sram_arrival [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    lappend unclocked [$inst getName]
    continue
  }
  set time [expr {([$late arrival] + [$early arrival]) / 2 * 1e12}]
  if {[$master isBlock]} {
    dict set sram_arrival [$inst getName] $time
  } else {
    dict set arrival [$inst getName] $time
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers have no clock arrival, [lindex $unclocked 0] first"
}
if {[dict size $arrival] == 0} {
  fail "no register is clocked by $clock_name"
}

proc stats {times} {
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {$sum / [llength $times]}]]
}

lassign [stats [dict values $arrival]] count first last mean

# ----------------------------------------------------------------------------
# Port registers by edge
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow port_registers.tcl]
set edges {west east south north}
set by_edge [port_registers_by_edge]
foreach edge $edges {
  set port_registers($edge) {}
  foreach name [dict get $by_edge $edge] {
    if {[dict exists $arrival $name]} {
      lappend port_registers($edge) $name
    }
  }
}

# Sign-off holds port registers to 5 % of the period or 30 ps from the mean;
# the tighter of the two is taken here.
set bound [expr {min(0.05 * $period, 30.0)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Clock $clock_name at corner $corner, period [format %.1f $period] ps, $parasitics."
puts $report ""
puts $report [format "%-22s %8s %9s %9s %9s %9s" group registers "min ps" "max ps" "mean ps" "skew ps"]
puts $report [format "%-22s %8d %9.1f %9.1f %9.1f %9.1f" "all registers" $count $first $last $mean [expr {$last - $first}]]
if {[dict size $sram_arrival]} {
  lassign [stats [dict values $sram_arrival]] sram_count sram_first sram_last sram_mean
  puts $report [format "%-22s %8d %9.1f %9.1f %9.1f %9.1f" "SRAM clock pins" $sram_count $sram_first $sram_last $sram_mean [expr {$sram_last - $sram_first}]]
}
if {[dict size $sram_arrival]} {
  puts $report ""
  puts $report "SRAM clock pins against the mean arrival of all registers."
  puts $report ""
  puts $report [format "%-90s %9s" SRAM "ps"]
  foreach name [lsort [dict keys $sram_arrival]] {
    puts $report [format "%-90s %9.1f" $name [expr {[dict get $sram_arrival $name] - $mean}]]
  }
}
puts $report ""
puts $report "Port registers against the mean arrival of all registers, bound [format %.1f $bound] ps."
puts $report ""
puts $report [format "%-8s %9s %9s %9s %9s %11s  %s" edge registers "min ps" "max ps" "mean ps" "worst ps" result]

set failed {}
foreach edge $edges {
  set names [lsort -unique $port_registers($edge)]
  if {![llength $names]} {
    puts $report [format "%-8s %9d %9s %9s %9s %11s  %s" $edge 0 - - - - "no port registers"]
    continue
  }
  lassign [stats [lmap name $names {dict get $arrival $name}]] edge_count edge_first edge_last edge_mean
  set worst [expr {max($edge_last - $mean, $mean - $edge_first)}]
  set result [expr {$worst <= $bound ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    lappend failed $edge
  }
  puts $report [format "%-8s %9d %9.1f %9.1f %9.1f %11.1f  %s" $edge $edge_count \
    [expr {$edge_first - $mean}] [expr {$edge_last - $mean}] [expr {$edge_mean - $mean}] $worst $result]
}
close $report

set text [read [set channel [open $report_file]]]
close $channel
puts $text
if {[llength $failed]} {
  fail "port registers beyond [format %.1f $bound] ps on the [join $failed {, }] edge"
}
puts "clock_report: pass"
