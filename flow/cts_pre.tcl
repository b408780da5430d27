# ============================================================================
# cts_pre.tcl : wire model, clock gates and SRAM clocks before the tree
# ============================================================================

# The platform's clock wire estimate of 51 ohm/um is far above M5's 19, and
# the tree runs on M5 and above, so the tree is sized against M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Placed by its enable logic, a gate stood up to 100 um from the registers
# it clocks, and the tree builder roots the gate's subtree at the gate, so
# each gate moves to the centroid of its registers. SRAM gates move to
# their SRAM below.
set centred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      set count 0
      break
    }
    set box [$sink getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  incr centred
}
utl::info FLW 934 "clock tree: $centred clock gates moved to the centroid of their registers"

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
