# ============================================================================
# clock_trim.tcl : leaf delay cells that balance the clock tree
# ============================================================================

# The tree builder's own balance through the clock gates left the gated
# groups 80 ps apart and 20 delay buffers deep (run c0), so the tree is
# built without it. Each leaf net, free or gated, is timed at the slow
# corner, and a leaf early against the target gets BUFx2 delay cells in
# front of its driver. A leaf more than a step late moves one stage up
# first, where its new parent is near. Each pass trims the count against the measured arrivals. A net
# that also feeds other clock cells is left as it is.

set ::pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Delay cells of an earlier stage keep their names
set ::pad_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> index]} {
    set ::pad_index [expr {max($::pad_index, $index)}]
  }
}

# Leaf nets with the late arrivals of their clock pins, SRAMs included
proc leaf_arrivals {} {
  report_worst_slack -max
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict lappend leaves [$net getName] [expr {[$path arrival] * 1e12}]
  }
  return $leaves
}

# Input pin of the cell that drives a leaf net, "" where that cell also
# drives other clock cells or is no buffer or gate
proc leaf_handle {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$load findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          return ""
        }
      }
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [$driver findITerm CLK]
  } elseif {[string match BUF* $master]} {
    return [$driver findITerm A]
  }
  return ""
}

proc add_pads {handle count} {
  set block [ord::get_db_block]
  lassign [[$handle getInst] getLocation] x y
  set previous [$handle getNet]
  $handle disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_[incr ::pad_index]
    set pad [odb::dbInst_create $block $::pad_master $name]
    # A net named like its driver made the parasitic readers take the
    # net's inner nodes (clock_pad_8:3) for pins of the cell (run R2).
    set pad_net [odb::dbNet_create $block clock_pad_net_$::pad_index]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $previous
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set previous $pad_net
  }
  $handle connect $previous
}

# Delay cells right in front of a pin, each on a net of its own
proc pads_in_front {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getITerms]] != 2} break
    set pad ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match clock_pad_* [[$other getInst] getName]]} {
        set pad [$other getInst]
      }
    }
    if {$pad eq ""} break
    incr count
    set net [[$pad findITerm A] getNet]
  }
  return $count
}

# Takes off up to count of the delay cells right in front of a handle
proc remove_pads {handle count} {
  set removed 0
  while {$removed < $count} {
    set net [$handle getNet]
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "" || [llength [$net getITerms]] != 2} break
    set upstream [[$pad findITerm A] getNet]
    $handle disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $handle connect $upstream
    incr removed
  }
  return $removed
}

# Moves a late leaf's driver up to the input net of the cell that drives
# it, one stage earlier, and takes off that cell once nothing else hangs on
# it. Returns 0 where the leaf hangs on the root or a gate, or where the
# upstream driver is farther than lift_reach, since the long wire would
# make the leaf later instead.
set ::lift_reach 40.0

proc lift_leaf {handle} {
  set net [$handle getNet]
  set parent ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    return 0
  }
  set upstream [[$parent findITerm A] getNet]
  set source ""
  foreach iterm [$upstream getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    return 0
  }
  lassign [[$handle getInst] getLocation] leaf_x leaf_y
  lassign [$source getLocation] source_x source_y
  set reach [expr {(abs($leaf_x - $source_x) + abs($leaf_y - $source_y)) / \
                   double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$reach > $::lift_reach} {
    return 0
  }
  $handle disconnect
  $handle connect $upstream
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $net
  }
  return 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Leaf nets of the registers that capture input ports. The input budgets
# count from the mean arrival with a minimum delay of 0, so a port register
# clocked at the mean needs its hold time and the hold uncertainty in delay
# cells on every bit (7,212 cells in run C1). Their leaves are trimmed
# port_lead ahead of the target instead, well inside the port skew bound
# (5 % of the period, 47 ps), since the input paths have over 400 ps of
# setup slack.
set ::port_lead 25.0

# Registers are found through buffers and logic, up to a depth of eight
# cells from the port.
proc port_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth < 8 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc input_port_leaves {} {
  set clock_ports [lmap pin [get_property [lindex [all_clocks] 0] sources] {get_full_name $pin}]
  set leaves [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports || [string match scan_* $name]} continue
    foreach inst [port_registers [$bterm getNet] 0] {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set leaves [$net getName] 1
      }
    }
  }
  return $leaves
}

# Trims the leaves in a number of passes against the arrival that
# target_share of the clock pins' leaves reach, so that only the late tail
# of leaves is left above it. Leaves are lifted only where lift is set.
proc trim_leaves {passes lift {target_share 0.9}} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set pad_step 15.0
  estimate_parasitics -placement
  set leaves [leaf_arrivals]

  set weighted {}
  set all {}
  dict for {name times} $leaves {
    set leaf_mean [mean $times]
    foreach time $times {
      lappend weighted $leaf_mean
    }
    lappend all {*}$times
  }
  set weighted [lsort -real $weighted]
  set all [lsort -real $all]
  set target [lindex $weighted [expr {int($target_share * ([llength $weighted] - 1))}]]
  set port_leaves [input_port_leaves]
  utl::info FLW 955 "clock tree: [dict size $port_leaves] leaf nets of input port registers, trimmed [format %.1f $::port_lead] ps early"
  utl::info FLW 950 "clock tree: [dict size $leaves] leaf nets, [llength $weighted] clock pins, arrivals [format %.1f [lindex $all 0]] to [format %.1f [lindex $all end]] ps, target [format %.1f $target] ps at the slow corner"

  set pads [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set steps {}
    dict for {name entry} $pads {
      lassign [dict get $entry previous] previous_mean previous_count
      set count [dict get $entry count]
      if {$count != $previous_count && [dict exists $leaves $name]} {
        lappend steps [expr {([mean [dict get $leaves $name]] - $previous_mean) / ($count - $previous_count)}]
      }
    }
    if {[llength $steps] > 10} {
      set steps [lsort -real $steps]
      set pad_step [lindex $steps [expr {[llength $steps] / 2}]]
    }

    set added 0
    set removed 0
    set skipped 0
    set lifted 0
    dict for {name times} $leaves {
      set handle [leaf_handle [$block findNet $name]]
      if {$handle eq ""} {
        incr skipped
        continue
      }
      set leaf_mean [mean $times]
      if {[dict exists $pads $name]} {
        set count [dict get $pads $name count]
      } else {
        set count [pads_in_front $handle]
      }
      # The lead only takes delay cells off. A lift for it moved 68 leaves in
      # run P27, and the added load on their parents made the latest leaf
      # 51 ps later.
      set leaf_target [expr {[dict exists $port_leaves $name] ? $target - $::port_lead : $target}]
      set change [expr {int(round(($leaf_target - $leaf_mean) / $pad_step))}]
      set late [expr {int(round(($target - $leaf_mean) / $pad_step)) < -1}]
      if {$lift && $pass == 1 && $late && [lift_leaf $handle]} {
        incr lifted
        set change 0
      } elseif {$change > 0} {
        add_pads $handle $change
        incr added $change
      } elseif {$change < 0 && $count > 0} {
        set change [expr {-[remove_pads $handle [expr {-$change}]]}]
        incr removed [expr {-$change}]
      } else {
        set change 0
      }
      dict set pads $name [dict create count [expr {$count + $change}] previous [list $leaf_mean $count]]
    }

    estimate_parasitics -placement
    set leaves [leaf_arrivals]
    set all {}
    dict for {name times} $leaves {
      lappend all {*}$times
    }
    set all [lsort -real $all]
    utl::info FLW 951 "clock tree: trim pass $pass, $added delay cells added, $removed taken off, $lifted leaves lifted, $skipped skipped, step [format %.1f $pad_step] ps, arrivals [format %.1f [lindex $all 0]] to [format %.1f [lindex $all end]] ps"
  }
  set total 0
  dict for {name entry} $pads {
    incr total [dict get $entry count]
  }
  utl::info FLW 952 "clock tree: $total delay cells in front of leaf drivers"
}
