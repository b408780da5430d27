# ============================================================================
# global_place_pre.tcl : partial blockages that steer the global placement
# ============================================================================

# plane_hold (about 4,700 um2 of cells, most of them its 4,096 counter
# flops and their decode) has only some 80 nets to the rest of the block,
# all to the reorder control, the drain and the sweeper in the south band.
# The placer put it wherever the target density left room: in run R8 its
# cells lay in channel 2, the east strip and the north band, its inner
# nets crossed the array on M6, and global routing overflowed 689 times,
# mostly in channel 2. The same placement from run R8's netlist, with the
# partial blockages below, kept 93 % of plane_hold's area in the south
# band and left the channels at 17 % cell density (without them: ch2 39 %
# and 38 % of plane_hold in it).
#
# Each blockage caps the cell density of a region for the global placer
# alone: the channels, where the crossbar's registers stand fixed and the
# bank words need the tracks, at 30 %; the west and east strips and the
# north band, whose own units fill less than that, at 40 %. The placer
# counts the blocked share as fixed area, so its target density rises
# with them (0.57 in that trial). global_place_post.tcl takes them off
# again, so that later legalisation and repair place cells freely.

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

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
  utl::error FLW 956 "found [llength $columns] flit macro columns, not four"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [to_dbu $halo_x]

# Region, x0 x1 y0 y1 in database units, and the highest cell density in %
set steer_regions [list \
  channel_1 [expr {[lindex $columns 0 1] + $halo}] [expr {[lindex $columns 1 0] - $halo}] $array_y0 $array_y1 30 \
  channel_2 [expr {[lindex $columns 2 1] + $halo}] [expr {[lindex $columns 3 0] - $halo}] $array_y0 $array_y1 30 \
  west_strip [$core xMin] [expr {[lindex $columns 0 0] - $halo}] $array_y0 $array_y1 40 \
  east_strip [expr {[lindex $columns 3 1] + $halo}] [$core xMax] $array_y0 $array_y1 40 \
  north_band [$core xMin] [$core xMax] $array_y1 [$core yMax] 40]

set ::steer_blockages {}
foreach {name x0 x1 y0 y1 density} $steer_regions {
  if {$x1 <= $x0 || $y1 <= $y0} {
    utl::error FLW 957 "steering region $name is empty"
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  lappend ::steer_blockages $blockage
  utl::info FLW 958 [format "steering: %s %.1f to %.1f by %.1f to %.1f um, at most %d %%" \
    $name [to_um $x0] [to_um $x1] [to_um $y0] [to_um $y1] $density]
}
