# ============================================================================
# pdn.tcl : power grid from M1 to M9
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower mesh, also over the macros, whose supply pins are M4 stripes
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand in the middle of the free part of each M7 period, so that
# the reserved stripes stay clear of the block's own metal.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [to_um [$box xMin]] [to_um [$box xMax]]]
  }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] < 2} {
  utl::error FLW 904 "the M7 reservation has [llength $stripes] stripes"
}
set period [expr {[lindex $stripes 1 0] - [lindex $stripes 0 0]}]
set gap_middle [expr {([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2}]
set m7_width   0.544
set m7_spacing 0.544
set core_x0 [to_um [[$block getCoreArea] xMin]]
set m7_offset [expr {$gap_middle - $m7_width - $m7_spacing / 2 - $core_x0}]
while {$m7_offset - $period >= 0} {
  set m7_offset [expr {$m7_offset - $period}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $period -offset $m7_offset

# Upper mesh for the bumps. M8 and M9 carry no signals, and their straps
# stop at 2 um (MAXWIDTH), so each rail takes a 1.92 um strap every 6 um,
# at the wide-metal spacing of 1 um. With 1.6 um straps every 21.6 um, run
# R2p dropped 7.85 % on VSS, most of it in these two layers: at a third of
# their resistance the drop fell to 4.12 % and with none to 1.56 % (trial
# E9). This mesh has 4.5 times the metal of the earlier one.
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0

# The via arrays that pdngen builds by default break the cut spacing of V6
# and the GDS wires of V8, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The M5 straps of the core grid cross every macro and take its M4 pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

