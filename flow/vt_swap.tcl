# ============================================================================
# vt_swap.tcl : SLVT cells on the paths that miss setup
# ============================================================================

# The resizer's setup repair visits one endpoint at a time and made two to
# six moves a minute at this size (runs P9 to R3). Every logic cell on the
# worst path to each endpoint short of the margin takes its SLVT twin here
# in one sweep instead, which keeps the footprint and so the placement. In
# run R4, six sweeps at a margin of 30 ps after detailed placement took WNS
# from -212.2 to -143.0 ps and TNS from -264.5 to -67.0 ns, with SLVT
# cells going from 13.6 to 19.4 % (the specification allows 35 %).
#
# Flops and clock gates stay LVT, clock tree cells keep their delays, and
# hold buffers keep theirs. A sweep stops short of max_share.

proc slvt_share {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach pattern {SDF* DFF* ICG* *_SL} {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  if {[string match hold* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slvt_swap {stage margin passes {max_share 0.30}} {
  set db [ord::get_db]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [slvt_share] slvt total
    set limit [expr {int($max_share * $total)}]
    set swapped 0
    set endpoints 0
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      incr endpoints
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![swappable $inst]} continue
        if {$slvt + $swapped >= $limit} break
        regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} twin
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} continue
        $inst swapMaster $twin_master
        incr swapped
      }
    }
    # A new master drops the parasitics of the nets on its pins, which STA
    # would then time as ideal wires, so the stage's estimate is made again.
    estimate_parasitics -$stage
    report_worst_slack -max
    utl::info FLW 960 "vt swap: pass $pass, $endpoints endpoints within [format %.1f $margin] ps, $swapped cells to SLVT, [expr {$slvt + $swapped}] of $total SLVT, WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    if {$swapped == 0} break
  }
}
