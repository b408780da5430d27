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
# that wire, so long ones get buffers here. The bound is 60 um, not the
# resizer's 151 um: the global routes of run R9 took some clock nets on
# detours of two to three times their length, and a net of 100 um or more
# then read up to 210 ps at sign-off against 27 ps on the estimate.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_trim.tcl
trim_leaves 3 1

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/gate_pads.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_restitch.tcl

# With scan_en held by case analysis, the design repair after the restitch
# stopped on a pin that the timer still held from before it (ORD-2018, run
# P27), so the constraints are read again first. Port budgets count from
# the mean arrival of the built tree from here on.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)

# The new chain order hangs scan inputs on functional outputs far away, and
# the weak scan flops then drove up to 50 fF at 630 ps of slew (run R2), so
# slew and load are repaired again here.
#
# The functional constraints hold scan_en by case analysis, and the resizer
# skips a constant net, so the port drove all 23,394 scan enable pins
# unbuffered (474 ns of slew at global route, run G29). The case is lifted
# for this one repair, which then builds the enable's buffer tree. Its
# setup and hold are timed in the shift mode, whose hold repair follows.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

# The repair leaves some scan enable pins on the port's own net, which
# sign-off's port check fails (run R9). Every load moves behind one port
# buffer of the master that the other inputs have, on the core edge below
# the port.
set scan_en_net [[$block findBTerm scan_en] getNet]
set port_master ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_master [[[lindex $loads 0] getInst] getMaster]
    break
  }
}
if {$port_master eq ""} {
  utl::error FLW 961 "no input port has a port buffer to copy for scan_en"
}
set scan_en_buffer [odb::dbInst_create $block $port_master scan_en_port_buffer]
set scan_en_loads [odb::dbNet_create $block scan_en_port_loads]
set moved [$scan_en_net getITerms]
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $scan_en_loads
}
foreach iterm [$scan_en_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $scan_en_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $scan_en_loads
  }
}
set port_box [[$block findBTerm scan_en] getBBox]
$scan_en_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [[$block getCoreArea] yMin]
$scan_en_buffer setPlacementStatus PLACED
utl::info FLW 962 "scan_en: [llength $moved] pins behind its port buffer"
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
estimate_parasitics -placement

# Paths that the built tree left short take SLVT cells first, so that the
# resizer starts from few failing endpoints.
source $::env(FLOW_DIR)/vt_swap.tcl
slvt_swap placement 0 3

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_skew.tcl
for {set pass 0} {$pass < $::env(SKEW_PASSES)} {incr pass} {
  estimate_parasitics -placement
  skew_pass $::env(SKEW_MAX_STEP) $::env(SKEW_PAD_STEP)
}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS_PERCENT) \
  -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp -verbose

# Hold at both corners in the functional mode, with the bounds of
# config.mk. The shift paths follow under their own constraints.
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) \
  -allow_setup_violations \
  -max_repairs_per_pass $::env(HOLD_REPAIR_PER_PASS) \
  -max_passes $::env(HOLD_REPAIR_PASSES) \
  -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PCT) -verbose
detailed_placement
check_placement -verbose

set shift_parasitics placement
source $::env(FLOW_DIR)/shift_hold.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set hold_ports_mode func
source $::env(FLOW_DIR)/hold_ports.tcl
check_placement -verbose
