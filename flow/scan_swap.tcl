# ============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ============================================================================

# OpenROAD's scan_replace fails on this kit, so each DFFHQN becomes the SDFH
# of the same drive and threshold by odb. SDFH has only QN, like DFFHQN, and
# with SE low it holds the same function. Scan inputs are stitched after
# global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  utl::error FLW 910 "port scan_en is missing or unconnected"
}
set scan_en [$scan_en_term getNet]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin of $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend connections [[$iterm getMTerm] getName] $net
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Any other register type would be left out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name]} {
    utl::error FLW 912 "[$inst getName] is a $master_name, which has no scan twin here"
  }
}
if {$swapped == 0} {
  utl::error FLW 913 "no flop was swapped"
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis tied the test enable of the inferred gates low. Their tie cells
# are removed once nothing else reads them.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set old [$se getNet]
  if {$old ne $scan_en} {
    $se disconnect
    $se connect $scan_en
    if {$old ne "NULL"} {
      lappend ties $old
    }
  }
  incr gates
}

set removed 0
foreach net [lsort -unique $ties] {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 914 "test enable of a clock gate came from [$driver getName]"
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}

utl::info FLW 915 "scan: $swapped flops swapped, $gates clock gates on scan_en, $removed tie cells removed"
