# ============================================================================
# clock_skew.tcl : leaf delay cells moved toward the setup slack
# ============================================================================

# The trim brings every leaf to one arrival, and leaves each register's
# launch and capture slack where the logic puts them. Each leaf on a
# failing path is then moved by whole delay cells toward the middle of its
# two slacks: later where its registers capture the failing path and launch
# with slack, earlier, by taking off trim cells, where they launch it. On
# run R11's tree database this took setup from -61.2 to -16.6 ps on the
# placement estimate (trial E23). Hold is repaired afterwards. Port
# registers keep their leaves, since the port budgets and the port skew
# count from the tree's mean.

# Leaf nets of the registers that drive output ports, through buffers
proc output_port_leaves {} {
  set leaves [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL"} {
        if {[$clock getNet] ne "NULL"} {
          dict set leaves [[$clock getNet] getName] 1
        }
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $leaves
}

# Capture and launch slack of the registers on each leaf net, setup and
# then hold, in the constraints' unit (ps)
proc leaf_slacks {} {
  set slacks [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $clock_pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set capture 1e9
    set launch 1e9
    set capture_hold 1e9
    set launch_hold 1e9
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "CLK"} continue
      set input [expr {[get_property $pin direction] eq "input"}]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        if {$input} {
          set capture [expr {min($capture, $slack)}]
        } else {
          set launch [expr {min($launch, $slack)}]
        }
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        if {$input} {
          set capture_hold [expr {min($capture_hold, $slack)}]
        } else {
          set launch_hold [expr {min($launch_hold, $slack)}]
        }
      }
    }
    set name [$net getName]
    if {[dict exists $slacks $name]} {
      lassign [dict get $slacks $name] worst_capture worst_launch worst_capture_hold worst_launch_hold
      set capture [expr {min($capture, $worst_capture)}]
      set launch [expr {min($launch, $worst_launch)}]
      set capture_hold [expr {min($capture_hold, $worst_capture_hold)}]
      set launch_hold [expr {min($launch_hold, $worst_launch_hold)}]
    }
    dict set slacks $name [list $capture $launch $capture_hold $launch_hold]
  }
  return $slacks
}

# One pass on the parasitics already estimated: each leaf on a failing
# path moves by at most max_step delay cells
proc skew_pass {max_step pad_step} {
  set block [ord::get_db_block]
  if {![info exists ::skew_fixed]} {
    set ::skew_fixed [input_port_leaves]
    dict for {name value} [output_port_leaves] {
      dict set ::skew_fixed $name 1
    }
    utl::info FLW 971 "clock skew: [dict size $::skew_fixed] leaf nets of port registers kept"
  }
  set before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set slacks [leaf_slacks]
  set later 0
  set earlier 0
  set moved 0
  dict for {name entry} $slacks {
    lassign $entry capture launch
    if {min($capture, $launch) >= 0.0 || $capture > 1e8 || $launch > 1e8} continue
    if {[dict exists $::skew_fixed $name]} continue
    set handle [leaf_handle [$block findNet $name]]
    if {$handle eq ""} continue
    set change [expr {int(round(($launch - $capture) / 2.0 / $pad_step))}]
    set change [expr {max(-$max_step, min($max_step, $change))}]
    if {$change > 0} {
      add_pads $handle $change
      incr later $change
      incr moved
    } elseif {$change < 0} {
      set removed [remove_pads $handle [expr {-$change}]]
      incr earlier $removed
      if {$removed > 0} {
        incr moved
      }
    }
  }
  utl::info FLW 970 "clock skew: $moved leaves moved, $later delay cells added, $earlier taken off, WNS before [format %.1f $before] ps"
}
