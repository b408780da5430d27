# ============================================================================
# abstract_arcs.tcl : port arcs of the flat block at one corner
# ============================================================================

proc fail {message} {
  puts "abstract_arcs: FAIL $message"
  exit 2
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set odb_file  [required ARCS_ODB]
set spef_file [required ARCS_SPEF]
set corner    [required ARCS_CORNER]
set sdc_file  [required RRU_SDC]
set out_file  [required ARCS_OUT]
set platform  [required FLOW_HOME]/platforms/asap7
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
if {[catch {read_corner_libraries $platform $corner} message]} {
  fail $message
}
read_db $odb_file

# ----------------------------------------------------------------------------
# Constraints of the model's arcs
# ----------------------------------------------------------------------------

# write_timing_model leaves out the clock uncertainty and the derates, and
# times every port from the clock at the pin with no external delay, so the
# flat block is timed the same way here. The ports keep the loads of the
# constraints, which are the loads the model's output tables are read at.
# Every load is set before the first timing query, because a later set_load
# on a port changed no arrival in the same session (trial A1).
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set source [open $sdc_file]
set loads 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_load *" $line]} {
    eval $line
    incr loads
  }
}
close $source
if {$loads == 0} {
  fail "no set_load line in $sdc_file"
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend inputs $port
  }
}
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $spef_file

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# An arc rests on the kit's typical-only SRAM views when an SRAM pin ends
# the cone from an input or starts the cone to an output.
proc on_sram {pins} {
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Slack at a port in ps, or "" where no path is timed. A port without a
# timed path can read any slack (0, infinite, or -1031.5 ps on an unread
# input with a driving cell), so ports with no register in their cone are
# left out before, and a reading of 0 is confirmed by a path search.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc port_slack {port delay transition} {
  set value [get_property $port slack_${delay}_$transition]
  if {![finite $value]} {
    return ""
  }
  if {$value != 0.0} {
    return $value
  }
  set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set paths [find_timing_paths -${transition}_$direction $port -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  return [expr {[finite $slack] ? $slack : ""}]
}

report_worst_slack -max
set period 1000.0
set target [open $out_file w]
puts $target "port,kind,transition,ps,sram,load_ff"
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  set ends [get_fanout -from $port -endpoints_only -flat]
  set sram [on_sram $ends]
  foreach transition {rise fall} {
    foreach {kind delay} {setup max hold min} {
      set slack [expr {[llength $ends] ? [port_slack $port $delay $transition] : ""}]
      if {$slack eq ""} {
        puts $target "$name,$kind,$transition,,,"
        continue
      }
      set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
      puts $target [format "%s,%s,%s,%.3f,%d," $name $kind $transition $value $sram]
      incr count
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set starts [get_fanin -to $port -startpoints_only -flat]
  set sram [on_sram $starts]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach transition {rise fall} {
    foreach delay {max min} {
      set slack [expr {[llength $starts] ? [port_slack $port $delay $transition] : ""}]
      if {$slack eq ""} {
        puts $target "$name,$delay,$transition,,,[format %.3f $load]"
        continue
      }
      set arrival [expr {$delay eq "max" ? $period - $slack : $slack}]
      puts $target [format "%s,%s,%s,%.3f,%d,%.3f" $name $delay $transition $arrival $sram $load]
      incr count
    }
  }
}
close $target
puts "abstract_arcs: wrote $count arcs of the flat block at $corner to $out_file"
