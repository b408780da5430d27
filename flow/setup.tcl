# ============================================================================
# setup.tcl : shared queries of the floorplan scripts
# ============================================================================

# Height of the south band below the bank array, shared by the pin and
# macro placement
set ::array_south_band 125.0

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

# A pin is one track wide and long enough for the layer's minimum area.
# The router allows only rectangles on M4 to M7 and only the widths of the
# layer's width table, so a pin wider than a wire (the earlier 0.064 um
# squares) leaves an L-shaped union with every wire that reaches it. Run R2
# kept 5,991 such "Rect Only" violations on M6 and 249 on M5 (three at each
# of its 83 M5 pins) through every iteration of detailed routing.
proc pin_size {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width  [to_um [$layer getWidth]]
  set area   [expr {[$layer getArea]}]
  set length [format %.3f [expr {ceil($area / $width / 0.008) * 0.008}]]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list $length $width]
  }
  return [list $width $length]
}
