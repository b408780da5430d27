# ============================================================================
# reshape_pins.tcl : give the signal pins of an existing database the shape
# that flow/floorplan.tcl now gives them (proc pin_size of flow/setup.tcl)
# ============================================================================
# Used on the global-route database of run R2, whose pins were 0.064 um
# squares. Each pin keeps its centre along its edge and its layer, and stays
# against the die boundary. Environment: RESHAPE_IN, RESHAPE_OUT (databases),
# FLOW_DIR (the project's flow folder).

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESHAPE_IN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set reshaped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      utl::error FLW 910 "[$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    lassign [pin_size [$layer getName]] size_x size_y
    set sx [to_dbu $size_x]
    set sy [to_dbu $size_y]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set rect [list [$die xMin] [expr {$cy - $sy / 2}] [expr {[$die xMin] + $sx}] [expr {$cy + $sy / 2}]]
    } elseif {[$box xMax] == [$die xMax]} {
      set rect [list [expr {[$die xMax] - $sx}] [expr {$cy - $sy / 2}] [$die xMax] [expr {$cy + $sy / 2}]]
    } elseif {[$box yMin] == [$die yMin]} {
      set rect [list [expr {$cx - $sx / 2}] [$die yMin] [expr {$cx + $sx / 2}] [expr {[$die yMin] + $sy}]]
    } elseif {[$box yMax] == [$die yMax]} {
      set rect [list [expr {$cx - $sx / 2}] [expr {[$die yMax] - $sy}] [expr {$cx + $sx / 2}] [$die yMax]]
    } else {
      utl::error FLW 911 "[$bterm getName] is not on the die boundary"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new [odb::dbBPin_create $bterm]
    odb::dbBox_create $new $layer {*}$rect
    $new setPlacementStatus $status
    incr reshaped
  }
}
utl::info FLW 912 "reshaped $reshaped pins"
write_db $::env(RESHAPE_OUT)
