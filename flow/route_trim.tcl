# ============================================================================
# route_trim.tcl : leaf balance restored on the global routes
# ============================================================================

# The tree stage trims and skews the leaves on the placement estimate, and
# its setup and hold repair count on those arrivals. Global routes detour
# some clock nets in crowded regions, so a leaf can come out later on the
# routes than on the estimate (run R14: the drain pick's launch leaf 134
# ps behind its capture leaf at sign-off). Each leaf that moved more than
# a delay cell against the median shift gets delay cells in front of its
# driver, or loses some, so that the arrivals that the repair saw come
# back. Port register leaves are corrected too, since the port skew
# counts from the mean.

source $::env(FLOW_DIR)/clock_trim.tcl

proc leaf_means {} {
  set means [dict create]
  dict for {name times} [leaf_arrivals] {
    dict set means $name [mean $times]
  }
  return $means
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The tree stage estimated clock wires on M5 (flow/cts_pre.tcl), not at
# the platform's 51 ohm/um, so the planned arrivals are taken the same way.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set planned [leaf_means]
estimate_parasitics -global_routing
set routed [leaf_means]

set shifts [dict create]
dict for {name time} $routed {
  if {[dict exists $planned $name]} {
    dict set shifts $name [expr {$time - [dict get $planned $name]}]
  }
}
set median_shift [median [dict values $shifts]]
utl::info FLW 970 [format "route trim: %d leaf nets, median shift %.1f ps, shifts %.1f to %.1f ps at the slow corner" \
  [dict size $shifts] $median_shift \
  [tcl::mathfunc::min {*}[dict values $shifts]] [tcl::mathfunc::max {*}[dict values $shifts]]]

# The global router follows the new and moved cells from here
global_route -start_incremental

set pad_step $::env(ROUTE_TRIM_STEP)
set added 0
set removed 0
set short 0
set skipped 0
set moved 0
set capped 0
dict for {name shift} $shifts {
  set change [expr {int(round(($median_shift - $shift) / $pad_step))}]
  if {$change == 0} continue
  if {abs($change) > $::env(ROUTE_TRIM_MAX_CELLS)} {
    set change [expr {$change > 0 ? $::env(ROUTE_TRIM_MAX_CELLS) : -$::env(ROUTE_TRIM_MAX_CELLS)}]
    incr capped
  }
  set handle [leaf_handle [$block findNet $name]]
  if {$handle eq ""} {
    incr skipped
    continue
  }
  if {$change > 0} {
    add_pads $handle $change
    incr added $change
    incr moved
  } else {
    set taken [remove_pads $handle [expr {-$change}]]
    incr removed $taken
    if {$taken > 0} {
      incr moved
    }
    if {$taken < -$change} {
      incr short
    }
  }
}
utl::info FLW 971 "route trim: $moved leaves moved, $added delay cells added, $removed taken off, $short late leaves without enough delay cells, $capped held to the bound, $skipped skipped"

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set shifts {}
dict for {name time} [leaf_means] {
  if {[dict exists $planned $name]} {
    lappend shifts [expr {$time - [dict get $planned $name]}]
  }
}
utl::info FLW 972 [format "route trim: shifts now %.1f to %.1f ps, median %.1f ps" \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] [median $shifts]]
