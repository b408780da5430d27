# ============================================================================
# gate_clones.tcl : large clock gates split by register location
# ============================================================================

# The tree builder balances every register against the deepest gated
# subtree. In run R2 one gate in the bank crossbar clocked 1,024 registers,
# and the register tree waited 250 ps behind ten delay buffers to match it,
# so that every gate saw the clock about 250 ps before the registers that
# launch its enable. A gate with more than gate_max_sinks registers is
# therefore split by halving its registers along the longer side of their
# box, until each part has at most that many. Each part gets a copy of the
# gate on the same clock, enable and test inputs.

set block [ord::get_db_block]
set gate_max_sinks 32

# Register clock pins split in two halves along the longer side of their box
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [split_sinks $lower $limit] [split_sinks $upper $limit]]
}

set split 0
set added 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue

  set sinks {}
  set plain 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink_master [[$iterm getInst] getMaster]
    if {[$sink_master isBlock] || [string match ICG* [$sink_master getName]]} {
      set plain 0
      break
    }
    lappend sinks $iterm
  }
  if {!$plain || [llength $sinks] <= $gate_max_sinks} continue

  set parts [split_sinks $sinks $gate_max_sinks]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set name "[$gate getName]_part$index"
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_part$index"]
    $net setSigType [$output getSigType]
    [$copy findITerm GCLK] connect $net
    foreach iterm [lindex $parts $index] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$gate getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr added
  }
  incr split
}
global_connect
utl::info FLW 936 "clock tree: $split clock gates over $gate_max_sinks registers split, $added copies added"
