# ============================================================================
# macros.tcl : placement of the flit banks and the small RAMs
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]

# Macro pins are on M4 at the M4 track pitch, so every macro origin sits on
# that pitch to put the pins on track.
set pin_pitch 0.048

# ----------------------------------------------------------------------------
# Bank array
# ----------------------------------------------------------------------------

# Four columns A to D of four fakeram7_64x256. A and C are mirrored so that
# their pins face east into channels 1 and 2, B and D face west. B and C
# stand back to back. Bank k holds its low half in A or C and its high half
# in B or D, banks 0 to 3 on channel 1 and banks 4 to 7 on channel 2.
set west_strip  20.0
set east_strip  20.0

set flit_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_w [to_um [$flit_master getWidth]]
set bank_h [to_um [$flit_master getHeight]]
set channel [expr {($core_w - $west_strip - $east_strip - 4 * $bank_w) / 2}]

set column_x(A) [expr {$core_x0 + $west_strip}]
set column_x(B) [expr {$column_x(A) + $bank_w + $channel}]
set column_x(C) [expr {$column_x(B) + $bank_w}]
set column_x(D) [expr {$column_x(C) + $bank_w + $channel}]
set array_y     [snap [expr {$core_y0 + $::array_south_band}] $pin_pitch]

foreach bank {0 1 2 3 4 5 6 7} {
  set row [expr {$bank % 4}]
  set y [expr {$array_y + $row * $bank_h}]
  if {$bank < 4} {
    set low_column  A
    set high_column B
  } else {
    set low_column  C
    set high_column D
  }
  set low  [find_macro fakeram7_64x256 "*u_flit_b${bank}_lo*"]
  set high [find_macro fakeram7_64x256 "*u_flit_b${bank}_hi*"]
  place_macro -macro_name [$low getName] -orientation MY \
    -location [list [snap $column_x($low_column) 0.001] $y]
  place_macro -macro_name [$high getName] -orientation R0 \
    -location [list [snap $column_x($high_column) 0.001] $y]
}

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# The spray tables and the sequence RAM sit on the north edge, 54 um apart so
# that each small RAM has a bump cell of its own. Pins face the spray logic in
# the middle.
set centre [expr {$core_x0 + $core_w / 2}]

set north {
  u_spray_active fakeram7_128x64    -54 MY
  u_seq          fakeregfile_128x64   0 R0
  u_spray_shadow fakeram7_128x64     54 R0
}
foreach {name master offset orientation} $north {
  set inst [find_macro $master "*$name*"]
  set master_db [$inst getMaster]
  set width  [to_um [$master_db getWidth]]
  set height [to_um [$master_db getHeight]]
  set x [snap [expr {$centre + $offset - $width / 2}] 0.001]
  set y [snap [expr {$core_y1 - $height}] $pin_pitch]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list $x $y]
}

# ----------------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------------

# The context RAM and the three slot map slices sit on the south edge, also
# 54 um apart, with their pins toward the middle of the band.
set south {
  u_context  fakeregfile_128x64 -81 MY
  u_slotmap0 fakeregfile_128x64 -27 MY
  u_slotmap1 fakeregfile_128x64  27 R0
  u_slotmap2 fakeregfile_128x64  81 R0
}
set bottom [expr {ceil($core_y0 / $pin_pitch - 1e-6) * $pin_pitch}]
foreach {name master offset orientation} $south {
  set inst [find_macro $master "*$name*"]
  set width [to_um [[$inst getMaster] getWidth]]
  set x [snap [expr {$centre + $offset - $width / 2}] 0.001]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list $x $bottom]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The tap step cuts the rows inside the halo; a hard blockage over the same
# ring keeps the global placer out of it as well.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[to_um [$box xMin]] - $halo_x}] [expr {[to_um [$box yMin]] - $halo_y}] \
    [expr {[to_um [$box xMax]] + $halo_x}] [expr {[to_um [$box yMax]] + $halo_y}]]
}
