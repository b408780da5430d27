# ============================================================================
# clock_split.tcl : clock pins behind a detour of the global routes
# ============================================================================

# The global router can take the wire to one register of a leaf far round a
# crowded region, and that pin then sees a slew that no estimate showed. In
# run R15 one register of the reorder control, 42 um from the other loads
# of its leaf, read 279 ps at the slow corner on a route of 238 um, where
# every other register clock pin stayed below 90 ps. A buffer at the
# centroid of the leaf's loads left that pin at 217 ps. Each such pin
# therefore gets a small buffer of its own beside its register, so that
# the detour ends at the buffer's input.

set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set split_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(CLOCK_SPLIT_SLEW)} continue
  lappend split_pins [list $iterm $slew]
}

global_route -start_incremental

set split_index 0
foreach entry $split_pins {
  lassign $entry iterm slew
  set register [$iterm getInst]
  set net [$iterm getNet]

  incr split_index
  set buffer [odb::dbInst_create $block $split_master clock_split_$split_index]
  set split_net [odb::dbNet_create $block clock_split_net_$split_index]
  $split_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $split_net
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $net
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $split_net
    }
  }
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 975 [format "clock split: %s/%s at %.1f ps on %s" \
    [$register getName] [[$iterm getMTerm] getName] $slew [$net getName]]
}

detailed_placement
global_route -end_incremental
utl::info FLW 976 "clock split: [llength $split_pins] register clock pins over [format %.1f $::env(CLOCK_SPLIT_SLEW)] ps at the slow corner behind a buffer"

estimate_parasitics -global_routing
set worst 0.0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
  }
}
utl::info FLW 977 [format "clock split: worst register clock pin slew now %.1f ps at the slow corner" $worst]
