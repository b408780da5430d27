# ============================================================================
# gate_pads.tcl : leaf delay cells moved in front of their clock gate
# ============================================================================

# The leaf trim pads each early leaf in front of its driver, so under a
# clock gate the pads come after the gate, and the gate sees the clock
# that much earlier than its registers. Its enable check loses the same
# time. Where every leaf under a gate carries pads, the pads that all of
# them share are taken off the leaves and put in front of the gate.

set block [ord::get_db_block]

# Leaf nets under a net of the clock tree: nets whose loads are registers
proc gated_leaves {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return -1
    }
    set name [$master getName]
    if {[string match BUF* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set below [gated_leaves $output]
      if {$below eq "-1"} {
        return -1
      }
      lappend leaves {*}$below
    } elseif {[string match ICG* $name]} {
      return -1
    } else {
      set has_register 1
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

set moved_gates 0
set moved_pads 0
set saved_pads 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set leaves [gated_leaves $output]
  if {$leaves eq "-1" || ![llength $leaves]} continue

  # Handles of the leaves: the input of each leaf's driving buffer
  set handles {}
  set shared -1
  foreach leaf [lsort -unique $leaves] {
    set handle [leaf_handle [$block findNet [$leaf getName]]]
    if {$handle eq "" || [$handle getInst] eq $gate} {
      set shared 0
      break
    }
    set count [pads_in_front $handle]
    set shared [expr {$shared < 0 ? $count : min($shared, $count)}]
    lappend handles $handle
  }
  if {$shared <= 0} continue

  foreach handle $handles {
    remove_pads $handle $shared
  }
  add_pads [$gate findITerm CLK] $shared
  incr moved_gates
  incr moved_pads $shared
  incr saved_pads [expr {$shared * ([llength $handles] - 1)}]
}
utl::info FLW 953 "clock tree: $moved_pads delay cells moved in front of $moved_gates clock gates, $saved_pads taken off"
