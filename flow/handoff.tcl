# ============================================================================
# handoff.tcl : timing model, parasitics, abstract and netlists of the block
# ============================================================================

# Each corner's model is written in a session of its own. With several
# corners loaded, the fast model took the slow corner's clock-to-output and
# would hide hold misses at the top.
proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set view     [required HANDOFF_VIEW]
set odb_file [required HANDOFF_ODB]
set out      [required HANDOFF_DIR]
set platform [required FLOW_HOME]/platforms/asap7
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
file mkdir $out

# ============================================================================
# Timing model and parasitics of one corner
# ============================================================================

if {$view eq "model"} {
  set corner   [required HANDOFF_CORNER]
  set sdc_file [required RRU_SDC]

  # ------------------------------------------------------------------------
  # Libraries and design
  # ------------------------------------------------------------------------

  source [file join [file dirname [info script]] corner_libraries.tcl]
  if {[catch {read_corner_libraries $platform $corner} message]} {
    fail $message
  }
  read_db $odb_file

  # ------------------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------------------

  # The kit has one set of extraction rules, so every corner gets the same
  # parasitics, and the SPEF of the routed block serves each.
  set spef_file [required HANDOFF_SPEF]
  if {![file readable $spef_file]} {
    fail "cannot read $spef_file"
  }
  read_spef $spef_file
  file copy -force $spef_file $out/rru_$corner.spef

  # ------------------------------------------------------------------------
  # Constraints without the port driver
  # ------------------------------------------------------------------------

  # write_timing_model would count the driving cell into every input arc.
  set source [open $sdc_file]
  set model_sdc $out/rru_model.sdc
  set target [open $model_sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {$dropped != 1} {
    fail "expected one set_driving_cell line in $sdc_file, found $dropped"
  }

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # ------------------------------------------------------------------------
  # Model
  # ------------------------------------------------------------------------

  # The model leaves out the derates and the clock uncertainty of the
  # constraints (trial A1), so the die applies its own to it.
  file mkdir $out/work
  set model_file $out/work/rru_${corner}_model.lib
  write_timing_model -library_name rru_$corner -cell_name rru $model_file
  if {![file exists $model_file]} {
    fail "no timing model written at $corner"
  }

  # ------------------------------------------------------------------------
  # Flat clock to output at the model's loads
  # ------------------------------------------------------------------------

  # The model holds only the latest clock to output, and OpenSTA reads it
  # 9.7 to 28.1 ps above the flat block's at SS (run A2). Every output is
  # therefore timed again on the flat block at each load of the model's
  # tables, earliest and latest and without derates, and
  # handoff_libraries.py puts these figures into the early and late
  # libraries.
  set source [open $model_file]
  set text [read $source]
  close $source
  set loads {}
  foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    foreach load [split $index ", "] {
      if {$load ne "" && [lsearch -real $loads $load] < 0} {
        lappend loads $load
      }
    }
  }
  set loads [lsort -real $loads]
  if {[llength $loads] < 2} {
    fail "the $corner model has [llength $loads] output loads"
  }

  set output_spef [required HANDOFF_OUTPUT_SPEF]
  if {![file readable $output_spef]} {
    fail "cannot read $output_spef"
  }
  unset_timing_derate
  set outputs [all_outputs]
  set started [clock seconds]
  set target [open $out/work/rru_${corner}_outputs.csv w]
  puts $target "port,delay,transition,load_ff,arrival_ps,slew_ps"

  # A load set after the first timing query reaches the delay calculator
  # only once the net's parasitics are read again (run A2). The output nets
  # alone are read again after every set_load, which leaves the other nets
  # as they are.
  foreach load $loads {
    set_load $load $outputs
    read_spef $output_spef
    foreach port $outputs {
      set name [get_full_name $port]
      foreach delay {max min} {
        foreach transition {rise fall} {
          set paths [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1]
          if {![llength $paths]} {
            puts $target "$name,$delay,$transition,$load,,"
            continue
          }
          set point [lindex [get_property [lindex $paths 0] points] end]
          puts $target [format "%s,%s,%s,%s,%.3f,%.3f" $name $delay $transition $load \
            [get_property $point arrival] [get_property $port slew_${delay}_$transition]]
        }
      }
    }
  }
  close $target
  puts "handoff: timed [llength $outputs] outputs of the flat $corner block at [llength $loads] loads\
    in [expr {[clock seconds] - $started}] s"
  exit 0
}

# ============================================================================
# Placement estimate for trials before routing
# ============================================================================

# The estimate goes through a SPEF file, so that the timing models and their
# check read parasitics as they read the routed block's. An estimate kept in
# the session and made before set_load left the 10 fF outputs 33 ps early
# in trial A1.
if {$view eq "estimate"} {
  source [file join [file dirname [info script]] corner_libraries.tcl]
  if {[catch {read_corner_libraries $platform slow} message]} {
    fail $message
  }
  read_db $odb_file
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/rru_estimate.spef
  puts "handoff: wrote the placement estimate $out/rru_estimate.spef"
  exit 0
}

# ============================================================================
# Abstract and netlists
# ============================================================================

if {$view ne "layout"} {
  fail "view $view is not model, estimate or layout"
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply pins on M8 and M9
# ----------------------------------------------------------------------------

# The flow makes the M9 straps the supply pins. The M8 straps join them here,
# in this session only, so that the abstract shows both layers as pins.
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    fail "no supply net and pin $net_name"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    fail "$net_name has no M8 strap"
  }
  puts "handoff: $net_name takes $straps M8 straps as pins"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is obstructed over the whole outline,
# except the reserved stripes of M7, which stay open for the die's buses.
set stripes {}
set m7 [$tech findLayer M7]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] < 2} {
  fail "the M7 reservation has [llength $stripes] stripes"
}

set m7_rects {}
set x [$die xMin]
foreach stripe $stripes {
  lassign $stripe x0 x1
  if {$x0 > $x} {
    lappend m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($x) / $unit}] [expr {double([$die yMin]) / $unit}] \
      [expr {double($x0) / $unit}] [expr {double([$die yMax]) / $unit}]]
  }
  set x $x1
}
if {$x < [$die xMax]} {
  lappend m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double($x) / $unit}] [expr {double([$die yMin]) / $unit}] \
    [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
}

write_abstract_lef -bloat_occupied_layers $out/rru_bloated.lef

set source [open $out/rru_bloated.lef]
set lines [split [read $source] "\n"]
close $source
set target [open $out/rru.lef w]
set in_obstruction 0
set replaced 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  }
  if {$in_obstruction && [string trim $line] eq "LAYER M7 ;"} {
    puts $target $line
    set next [string trim [lindex $lines [expr {$i + 1}]]]
    set after [string trim [lindex $lines [expr {$i + 2}]]]
    if {![regexp {^RECT\s} $next] || [regexp {^RECT\s} $after]} {
      fail "the bloated abstract's M7 obstruction is not one rectangle"
    }
    foreach rect $m7_rects {
      puts $target $rect
    }
    incr i
    incr replaced
    continue
  }
  puts $target $line
}
close $target
file delete $out/rru_bloated.lef
if {$replaced != 1} {
  fail "found $replaced M7 obstructions in the abstract"
}
puts "handoff: abstract with [llength $m7_rects] M7 obstructions around [llength $stripes] reserved stripes"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Physical cells are the masters without a signal pin: taps, fill and decap.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/rru.v
write_verilog -include_pwr_gnd $out/rru_physical.v
puts "handoff: wrote the abstract and the netlists, [llength $physical] physical masters left out of rru.v"
