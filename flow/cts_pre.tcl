# ============================================================================
# cts_pre.tcl : wire model, port branches and SRAM clocks before the tree
# ============================================================================

# The platform's clock wire estimate of 51 ohm/um is far above M5's 19, and
# the tree runs on M5 and above, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port register branches
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of all registers, so the
# registers on the ports of each edge get a branch of their own. The tree
# builder then gives each edge one subtree, balanced in latency against the
# rest, in place of leaves scattered over branches of different delay.
source $::env(FLOW_DIR)/port_registers.tcl
set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

dict for {edge names} [port_registers_by_edge] {
  set clock_pins {}
  set gated 0
  set x 0
  set y 0
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] eq $clock_net} {
        lappend clock_pins $iterm
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$iterm isClocked]} {
        incr gated
      }
    }
  }
  if {![llength $clock_pins]} continue

  set branch_net [odb::dbNet_create $block port_clock_$edge]
  $branch_net setSigType CLOCK
  set branch [odb::dbInst_create $block $branch_master port_clock_$edge]
  [$branch findITerm A] connect $clock_net
  [$branch findITerm Y] connect $branch_net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $branch_net
  }
  $branch setLocation [expr {$x / [llength $clock_pins]}] [expr {$y / [llength $clock_pins]}]
  $branch setPlacementStatus PLACED
  utl::info FLW 934 "clock tree: [llength $clock_pins] port registers on the $edge branch, $gated behind clock gates"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well before
# the flops. Their clock pins are taken off before the tree is built and
# joined again after it, so that each SRAM hangs behind its clock gate on
# the register tree.
#
# Each SRAM's clock gate moves next to the SRAM's clock pin first. Placed by
# its enable logic, a gate stood up to 50 um away, and as a dont_use cell it
# is never upsized, so the SRAM clock came 570 ps late and its inputs needed
# hundreds of ps of hold buffers. A gate on the free clock is then taken
# off the tree as well, and joins it after the tree is built.
set ::sram_clock_pins {}
set ::sram_gate_clocks {}
set moved 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      set box [$iterm getBBox]
      $gate setLocation [$box xMin] [$box yMin]
      incr moved
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] eq $clock_net} {
        lappend ::sram_gate_clocks [$gate getName]
        $gate_clock disconnect
      }
    }
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
detailed_placement

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $::sram_clock_pins] != $macro_count} {
  utl::error FLW 930 "[llength $::sram_clock_pins] clock pins found on $macro_count macros"
}
utl::info FLW 931 "clock tree: $macro_count SRAM clock pins held back, $moved clock gates moved to them"
