# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Port buffers of the cell that buffer_ports gave the other inputs, placed
# on the core's edge below their port. Detailed placement legalises them.
proc port_buffer_master {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      return $master
    }
  }
  utl::error FLW 927 "no input port has a port buffer to copy"
}

proc port_buffer {name input output x} {
  set block [ord::get_db_block]
  set master [port_buffer_master]
  set buffer [odb::dbInst_create $block $master $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set core [$block getCoreArea]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 921 "[llength $flops] scan flops for $chain_count chains"
}

# No chain may end on the first stage of the reset pipeline, so that stage
# and the second travel as one unit: the first then feeds only the second.
proc reset_flop {stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*reset_pipe*${stage}*" [$inst getName]] &&
        [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 922 "reset pipeline $stage matches [llength $found] scan flops"
  }
  return [lindex $found 0]
}
set reset_first  [reset_flop reset_port]
set reset_second [reset_flop reset_stage]

set units {}
foreach flop $flops {
  if {$flop eq $reset_second} continue
  lassign [center $flop] x y
  if {$flop eq $reset_first} {
    lappend units [list $x $y [list $reset_first $reset_second]]
  } else {
    lappend units [list $x $y [list $flop]]
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chains take vertical bands of equal flop count from west to east, in the
# order of their ports along the south edge. Each chain climbs the west half
# of its band and comes down the east half, so that it starts and ends next
# to its pins.
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend chains [list [port_x "scan_in\[$i\]"] $i]
}
set chain_order [lmap entry [lsort -integer -index 0 $chains] {lindex $entry 1}]

set units [lsort -integer -index 0 $units]
set total [llength $flops]
set bands {}
set band {}
set placed 0
set band_index 0
foreach unit $units {
  lappend band $unit
  incr placed [llength [lindex $unit 2]]
  set limit [expr {round(double($total) * ($band_index + 1) / $chain_count)}]
  if {$placed >= $limit && $band_index < $chain_count - 1} {
    lappend bands $band
    set band {}
    incr band_index
  }
}
lappend bands $band

foreach band $bands chain $chain_order {
  set half [expr {[llength $band] / 2}]
  set up   [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -index 1 -decreasing [lrange $band $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lindex $unit 2]
  }
  set chain_flops($chain) $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in  [port_net "scan_in\[$i\]"]
  set scan_out [port_net "scan_out\[$i\]"]

  set chain_in [odb::dbNet_create $block "scan_in_chain_$i"]
  port_buffer "scan_in_buffer_$i" $scan_in $chain_in [port_x "scan_in\[$i\]"]

  set previous $chain_in
  foreach flop $chain_flops($i) {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 923 "[$flop getName] is stitched twice"
    }
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $previous
    }
  }

  # The RTL ties each chain output low until stitching.
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 924 "scan_out\[$i\] is driven by [$driver getName]"
    }
    odb::dbInst_destroy $driver
  }
  port_buffer "scan_out_buffer_$i" $previous $scan_out [port_x "scan_out\[$i\]"]
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 925 "[$flop getName] is in no chain"
  }
}

# Each SDFH shifts its scan input inverted to QN, so a chain of odd length
# inverts the pattern.
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-13s %-13s %6s  %s" chain input output flops polarity]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  set length [llength $chain_flops($i)]
  lappend lengths $length
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $report [format "%-6d %-13s %-13s %6d  %s" $i "scan_in\[$i\]" "scan_out\[$i\]" $length $polarity]
}
puts $report ""
puts $report [format "%-6s %6s  %s" chain place instance]
for {set i 0} {$i < $chain_count} {incr i} {
  set place 1
  foreach flop $chain_flops($i) {
    puts $report [format "%-6d %6d  %s" $i $place [$flop getName]]
    incr place
  }
}
close $report

set lengths [lsort -integer $lengths]
utl::info FLW 926 "scan: [llength $flops] flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end]"
