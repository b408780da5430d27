# ============================================================================
# global_place_pre.tcl : partial blockages that steer the global placement
# ============================================================================

# plane_hold has few nets to the rest of the block, all into the south
# band, so the placer puts it wherever the target density leaves room, and
# its inner nets then cross the array. These blockages cap the density of
# the channels and of the regions around the array for the global placer
# alone, which fills the south band first. The placer counts the blocked
# share as fixed area and raises its target density to match.
# global_place_post.tcl removes them again.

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
# The macro halo, from the hard blockage that macros.tcl puts around each
# flit macro (the stage does not see MACRO_PLACE_HALO)
set first_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set first_macro [$inst getBBox]
    break
  }
}
set halo ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < [$first_macro xMin] && [$box xMax] > [$first_macro xMax] &&
      [$box yMin] < [$first_macro yMin] && [$box yMax] > [$first_macro yMax]} {
    set halo [expr {[$first_macro xMin] - [$box xMin]}]
    break
  }
}
if {$halo eq ""} {
  utl::error FLW 960 "no halo blockage around a flit macro"
}

# Region, x0 x1 y0 y1 (dbu), highest density (%)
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
