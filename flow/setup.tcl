# ============================================================================
# setup.tcl : shared queries of the floorplan scripts
# ============================================================================

# Height of the south band below the bank array, shared by the pin and
# macro placement
set ::array_south_band 95.0

# The one instance of a master whose name matches a pattern. Hierarchy paths
# may change, so macros are found by query and never by a full name.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "$master $pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

# Microns to database units and back
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap down to a multiple of a pitch, counted from the die origin
proc snap {microns pitch} {
  return [expr {floor($microns / $pitch + 1e-6) * $pitch}]
}
