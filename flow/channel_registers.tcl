# ============================================================================
# channel_registers.tcl : channel registers fixed in bit order
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Each channel register drives or reads one bit in four stacked macros, at
# the same height in each, so placement put all of them within about 70 um
# of the array's middle height, and the 1,024 words that cross the middle
# columns overflowed M6 there (run F2). The write and return registers of
# each channel are fixed here in bit order over the array's whole height,
# the low half next to the west column of the channel and the high half
# next to the east one, before global placement.

set block [ord::get_db_block]
set tech_db [ord::get_db]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set columns {}
set array_y0 ""
set array_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  if {$array_y0 eq "" || [$box yMin] < $array_y0} { set array_y0 [$box yMin] }
  if {$array_y1 eq "" || [$box yMax] > $array_y1} { set array_y1 [$box yMax] }
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4} {
  utl::error FLW 950 "found [llength $columns] flit macro columns, not four"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [to_dbu $halo_x]
set channel_x(1) [list [expr {[lindex $columns 0 1] + $halo}] [expr {[lindex $columns 1 0] - $halo}]]
set channel_x(2) [list [expr {[lindex $columns 2 1] + $halo}] [expr {[lindex $columns 3 0] - $halo}]]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows inside the array's height that lie in a channel, bottom up
proc channel_rows {x0 x1 y0 y1} {
  set middle [expr {($x0 + $x1) / 2}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    if {[$box xMin] > $middle || [$box xMax] < $middle} continue
    lappend rows [list [$box yMin] $row]
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# Cells already in a row (taps), as site intervals
# (hook scripts are sourced inside a procedure, so the procedures below
# share these as globals)
set ::rru_site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set ::rru_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::rru_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
  if {![dict exists $::rru_taken $y]} { return 1 }
  foreach span [dict get $::rru_taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} { return 0 }
  }
  return 1
}

# Place a cell in a row at the free site nearest to a target x, inside a span
proc place_near {inst row target lo hi} {
  set site_w $::rru_site_w
  set width [[$inst getMaster] getWidth]
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set y [$row_box yMin]
  set lo [expr {max($lo, $origin)}]
  set hi [expr {min($hi, [$row_box xMax])}]
  set start [expr {$origin + (($target - $origin) / $site_w) * $site_w}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$start + $step * $site_w}] [expr {$start - $step * $site_w}]] {
      if {$x < $lo || $x + $width > $hi} continue
      if {[free_at $y $x [expr {$x + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::rru_taken $y [list $x [expr {$x + $width}]]
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_bank_xbar/*" $name]} continue
  if {[regexp {gen_channel\\?\[([12])\\?\]\.(write_data|return_word)\\?\[(\d+)\\?\]} $name -> channel kind bit]} {
    dict set registers [list $channel $kind $bit] $inst
  }
}
if {[dict size $registers] != 2048} {
  utl::error FLW 951 "found [dict size $registers] channel registers, not 2048"
}

# Offsets from the channel's edges, write words nearest the macro pins
set offset(write_data)  [to_dbu 1.0]
set offset(return_word) [to_dbu 4.0]
set fixed 0
foreach channel {1 2} {
  lassign $channel_x($channel) x0 x1
  set rows [channel_rows $x0 $x1 $array_y0 $array_y1]
  set row_count [llength $rows]
  foreach kind {write_data return_word} {
    for {set bit 0} {$bit < 512} {incr bit} {
      set inst [dict get $registers [list $channel $kind $bit]]
      set half_bit [expr {$bit % 256}]
      set row [lindex $rows [expr {int(($half_bit + 0.5) * $row_count / 256)}]]
      set width [[$inst getMaster] getWidth]
      if {$bit < 256} {
        set target [expr {$x0 + $offset($kind)}]
      } else {
        set target [expr {$x1 - $offset($kind) - $width}]
      }
      if {![place_near $inst $row $target $x0 $x1]} {
        utl::error FLW 952 "no free site for [$inst getName]"
      }
      incr fixed
    }
  }
  utl::info FLW 953 [format "channel %d: %d rows of %.1f to %.1f um" $channel $row_count \
    [to_um $x0] [to_um $x1]]
}
utl::info FLW 954 "channel registers: $fixed fixed in bit order"
