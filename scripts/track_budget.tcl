# ============================================================================
# track_budget.tcl : signal tracks against crossing nets by region
# ============================================================================

# openroad -exit scripts/track_budget.tcl, with TRACK_ODB set to a placed
# database and TRACK_OUT to the report. The regions follow the flit macros.

set odb_file $::env(TRACK_ODB)
set out_file $::env(TRACK_OUT)
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set flit {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend flit [$inst getBBox]
  }
}
if {[llength $flit] != 16} {
  error "track_budget: found [llength $flit] flit macros, not 16"
}
set column_x0 [lsort -unique -integer [lmap box $flit {$box xMin}]]
set column_x1 [lsort -unique -integer [lmap box $flit {$box xMax}]]
if {[llength $column_x0] != 4 || [llength $column_x1] != 4} {
  error "track_budget: the flit macros do not stand in four columns"
}
set array_y0 [tcl::mathfunc::min {*}[lmap box $flit {$box yMin}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $flit {$box yMax}]]
set core [$block getCoreArea]

set regions [list \
  "west strip" [$core xMin]             $array_y0 [lindex $column_x0 0] $array_y1 \
  "column A"   [lindex $column_x0 0]    $array_y0 [lindex $column_x1 0] $array_y1 \
  "channel 1"  [lindex $column_x1 0]    $array_y0 [lindex $column_x0 1] $array_y1 \
  "column B"   [lindex $column_x0 1]    $array_y0 [lindex $column_x1 1] $array_y1 \
  "column C"   [lindex $column_x0 2]    $array_y0 [lindex $column_x1 2] $array_y1 \
  "channel 2"  [lindex $column_x1 2]    $array_y0 [lindex $column_x0 3] $array_y1 \
  "column D"   [lindex $column_x0 3]    $array_y0 [lindex $column_x1 3] $array_y1 \
  "east strip" [lindex $column_x1 3]    $array_y0 [$core xMax]          $array_y1 \
  "south band" [$core xMin] [$core yMin] [$core xMax] $array_y0 \
  "north band" [$core xMin] $array_y1    [$core xMax] [$core yMax]]

# ----------------------------------------------------------------------------
# Blocked spans of a layer on a cut line
# ----------------------------------------------------------------------------

# Supply straps and obstructions (macro blockages, the M7 reservation) that
# cross the cut, as intervals along it. A horizontal layer is cut by the
# vertical line through the region's middle, a vertical one by the
# horizontal line.
proc blocked_spans {layer horizontal cut} {
  set spans {}
  set spacing [expr {[$layer getPitch] - [$layer getWidth]}]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          if {[$box xMin] > $cut || [$box xMax] < $cut} continue
          lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } else {
          if {[$box yMin] > $cut || [$box yMax] < $cut} continue
          lappend spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {$horizontal} {
      if {[$box xMin] > $cut || [$box xMax] < $cut} continue
      lappend spans [list [$box yMin] [$box yMax]]
    } else {
      if {[$box yMin] > $cut || [$box yMax] < $cut} continue
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set crosses [expr {$horizontal ? ([$box xMin] <= $cut && $cut <= [$box xMax]) \
                                   : ([$box yMin] <= $cut && $cut <= [$box yMax])}]
    if {!$crosses} continue
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} continue
      if {$horizontal} {
        lappend spans [list [$box yMin] [$box yMax]]
      } else {
        lappend spans [list [$box xMin] [$box xMax]]
      }
      break
    }
  }
  return $spans
}

# Track lines of a layer inside [lo, hi] and those free of every span
proc free_tracks {layer horizontal lo hi cut} {
  set grid [$::block findTrackGrid $layer]
  set lines [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set spans [blocked_spans $layer $horizontal $cut]
  set half [expr {[$layer getWidth] / 2}]
  set all 0
  set free 0
  foreach line $lines {
    if {$line < $lo || $line > $hi} continue
    incr all
    set open 1
    foreach span $spans {
      if {$line + $half > [lindex $span 0] && $line - $half < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $all $free]
}

# ----------------------------------------------------------------------------
# Net spans
# ----------------------------------------------------------------------------

# Each signal net as the box of its pins, with its class
proc net_class {name} {
  switch -glob -- $name {
    *write_data*   { return write }
    *capture_data* { return write }
    *pair_data*    { return read }
    *read_word*    { return read }
    *return_word*  { return read }
    return_data*   { return read }
    *address*      { return address }
    *slot*         { return address }
    clk*           { return clock }
    default        { return other }
  }
}

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sig [$net getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} continue
  set x0 ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set px [expr {[$box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
          set py [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
          if {[$inst getOrient] eq "MY"} {
            set px [expr {[$box xMax] - ([$geometry xMin] + [$geometry xMax]) / 2}]
          }
          break
        }
        break
      }
    } else {
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$x0 eq ""} {
      lassign [list $px $py $px $py] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, $px)}]
      set y0 [expr {min($y0, $py)}]
      set x1 [expr {max($x1, $px)}]
      set y1 [expr {max($y1, $py)}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x0 eq ""} {
        lassign [list $px $py $px $py] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, $px)}]
        set y0 [expr {min($y0, $py)}]
        set x1 [expr {max($x1, $px)}]
        set y1 [expr {max($y1, $py)}]
      }
    }
  }
  if {$x0 eq ""} continue
  lappend nets [list [net_class [$net getName]] $x0 $y0 $x1 $y1]
}

# Nets that must cross a cut inside a span: a net whose box crosses the cut
# counts by the share of its box that lies in the span
proc crossing {horizontal cut lo hi} {
  set demand [dict create write 0.0 read 0.0 address 0.0 clock 0.0 other 0.0]
  foreach entry $::nets {
    lassign $entry class x0 y0 x1 y1
    if {$horizontal} {
      if {$x0 >= $cut || $x1 <= $cut} continue
      set a $y0
      set b $y1
    } else {
      if {$y0 >= $cut || $y1 <= $cut} continue
      set a $x0
      set b $x1
    }
    set overlap [expr {min($b, $hi) - max($a, $lo)}]
    if {$b == $a} {
      set share [expr {($a >= $lo && $a <= $hi) ? 1.0 : 0.0}]
    } elseif {$overlap <= 0} {
      continue
    } else {
      set share [expr {double($overlap) / ($b - $a)}]
    }
    dict set demand $class [expr {[dict get $demand $class] + $share}]
  }
  return $demand
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# The global router's own reserve per layer (flow/global_route_pre.tcl)
set reserve [dict create M2 0.50 M3 0.35 M4 0.10 M5 0.10 M6 0.10 M7 0.10]

set report [open $out_file w]
puts $report "# track budget of $odb_file"
puts $report [format "%-11s %-3s %8s %6s %6s %6s %7s %7s %7s %7s %7s %7s %6s" \
  region dir span_um M_a M_b M_c supply write read address other total use]
foreach {name x0 y0 x1 y1} $regions {
  foreach horizontal {1 0} {
    if {$horizontal} {
      set layers {M2 M4 M6}
      set cut [expr {($x0 + $x1) / 2}]
      set lo $y0
      set hi $y1
    } else {
      set layers {M3 M5 M7}
      set cut [expr {($y0 + $y1) / 2}]
      set lo $x0
      set hi $x1
    }
    set supply 0.0
    set per_layer {}
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      lassign [free_tracks $layer $horizontal $lo $hi $cut] all free
      set usable [expr {$free * (1.0 - [dict get $reserve $layer_name])}]
      lappend per_layer $free
      set supply [expr {$supply + $usable}]
    }
    set demand [crossing $horizontal $cut $lo $hi]
    set total [expr {[dict get $demand write] + [dict get $demand read] + \
                     [dict get $demand address] + [dict get $demand clock] + \
                     [dict get $demand other]}]
    set use [expr {$supply > 0 ? 100.0 * $total / $supply : 999.0}]
    puts $report [format "%-11s %-3s %8.1f %6d %6d %6d %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %5.0f%%" \
      $name [expr {$horizontal ? "H" : "V"}] [to_microns [expr {$hi - $lo}]] {*}$per_layer $supply \
      [dict get $demand write] [dict get $demand read] [dict get $demand address] \
      [expr {[dict get $demand other] + [dict get $demand clock]}] $total $use]
  }
}
close $report
puts "track_budget: written to $out_file"
