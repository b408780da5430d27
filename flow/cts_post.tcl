# ============================================================================
# cts_post.tcl : SRAM clocks and timing repair after the clock tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# A gate left on the tree with nothing behind it was balanced as an empty
# branch, and 35 delay buffers put its SRAM 440 ps behind the flops (run P3).
# Each gate is taken off the tree too, and joins it here at the input of
# the leaf buffer nearest to it, so that the gate's own delay stands in for
# the leaf level.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
foreach gate_name $::sram_gate_clocks {
  set gate [$block findInst $gate_name]
  set gate_box [$gate getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    [$gate findITerm CLK] connect $clock_net
  } else {
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  }
}
utl::info FLW 935 "clock tree: [llength $::sram_gate_clocks] SRAM clock gates joined at leaf inputs"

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
# Leaf balance
# ----------------------------------------------------------------------------

# The tree builder's own balance through the clock gates left the gated
# groups 80 ps apart and 20 delay buffers deep (run c0), so the tree is
# built without it. Each leaf net, free or gated, is timed here at the slow
# corner, and a leaf early against the target gets BUFx2 delay cells in
# front of its driver. A leaf more than a step late moves one stage up
# first. Three passes trim the count against the measured arrivals. A net
# that also feeds other clock cells is left as it is.
set_propagated_clock [all_clocks]
set ::pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::pad_index 0
set pad_step 15.0
set target_share 0.9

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
# it. Returns 0 where the leaf hangs on the root or a gate.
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

set block [ord::get_db_block]
estimate_parasitics -placement
set leaves [leaf_arrivals]

# The target is the arrival that target_share of the registers' leaves
# reach, so that only the late tail of leaves is left above it.
set weighted {}
dict for {name times} $leaves {
  set leaf_mean [mean $times]
  foreach time $times {
    lappend weighted $leaf_mean
  }
}
set weighted [lsort -real $weighted]
set target [lindex $weighted [expr {int($target_share * ([llength $weighted] - 1))}]]
utl::info FLW 950 "clock tree: [dict size $leaves] leaf nets, [llength $weighted] clock pins, target [format %.1f $target] ps at the slow corner"

set pads [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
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
    set count [expr {[dict exists $pads $name] ? [dict get $pads $name count] : 0}]
    set change [expr {int(round(($target - $leaf_mean) / $pad_step))}]
    if {$pass == 1 && $change < -1 && [lift_leaf $handle]} {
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

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/gate_pads.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_restitch.tcl

# The new chain order hangs scan inputs on functional outputs far away, and
# the weak scan flops then drove up to 50 fF at 630 ps of slew (run R2), so
# slew and load are repaired again here.
estimate_parasitics -placement
repair_design_helper
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS_PERCENT) -skip_last_gasp -verbose

# Hold at both corners, shift paths included since scan_en is free in the
# flow's constraints. The bounds come from config.mk.
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) \
  -allow_setup_violations \
  -max_repairs_per_pass $::env(HOLD_REPAIR_PER_PASS) \
  -max_passes $::env(HOLD_REPAIR_PASSES) \
  -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PCT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/hold_ports.tcl
check_placement -verbose
