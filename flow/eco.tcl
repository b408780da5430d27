# ============================================================================
# eco.tcl : repair and incremental route of the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The router's result follows the thread count, so the ECO pins its own
# however many cores make was given.
set_thread_count $::env(ECO_THREADS)

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Each corner reads the extracted SPEF on its own, as in the final report.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins that fail one check, parsed from the check report. A line that fits
# no known form stops the ECO, so that no count is read short.
proc failing_pins {check} {
  set file $::env(REPORTS_DIR)/5_4_eco_$check.rpt
  report_check_types -$check -violators > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)(?: \((?:high|low)\))?\s+\S+\s+\S+(?:\s+\S+)?\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^(\s*|-+|Pin\s.*|\s+Required\s+Actual|max (slew|capacitance|fanout))$} $line]} {
      close $stream
      utl::error FLW 970 "eco: unparsed line in $file: $line"
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Reports name pins as the timer does, without the escapes of the database,
# so a pin is found through the timer. A port gives NULL.
proc db_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return NULL
  }
  sta::sta_to_db_pin $pin
}

# Pins on clock nets, ports left out
proc clock_pins {pins} {
  lmap pin $pins {
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set iterm
  }
}

proc router_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 971 "eco: router report $report is missing"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

proc report_figures {stage drc_report} {
  set setup [sta::find_scene $::env(ECO_SETUP_CORNER)]
  set hold [sta::find_scene $::env(ECO_HOLD_CORNER)]
  utl::info FLW 972 [format "eco %s: setup WNS %.1f ps TNS %.1f ns at %s, hold WNS %.1f ps TNS %.1f ns at %s" \
    $stage \
    [expr {min([sta::worst_slack_scene $setup max], 0.0) * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $setup max] * 1e9}] $::env(ECO_SETUP_CORNER) \
    [expr {min([sta::worst_slack_scene $hold min], 0.0) * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $hold min] * 1e9}] $::env(ECO_HOLD_CORNER)]
  set slew [failing_pins max_slew]
  utl::info FLW 973 [format "eco %s: %d slew (%d clock pins), %d capacitance, %d fanout, %d pulse width violations, %d router violations" \
    $stage [llength $slew] [llength [clock_pins $slew]] \
    [llength [failing_pins max_capacitance]] [llength [failing_pins max_fanout]] \
    [llength [failing_pins min_pulse_width]] [router_violations $drc_report]]
}

# Extraction session
# The extractor rewrites the wires that it reads, and a detailed route
# later in the same session broke 54 untouched nets of the platform's gcd
# (DRT-0206). The figures before the repair therefore come from a session
# of their own, whose SPEF the repair session reads.
if {$::env(ECO_STEP) eq "extract"} {
  extract_corners $spef
  report_figures before $::env(ECO_DRC)
  exit
}

# ----------------------------------------------------------------------------
# Record of the placement
# ----------------------------------------------------------------------------

# Master, origin and orientation of every cell, and the pins of every
# signal net, so that changed cells and nets can be found after the repair.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [signal_nets $block] {
  dict set nets_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer stops in the global router (signal 11 in addDirtyNet) unless
# the router has been set up. A global route does that, and it routes none
# of the nets that have wires. Its incremental mode then follows every net
# that the repair changes. Started on the saved guides alone instead, the
# incremental mode stopped the global router with GRT-0228, after GRT-0304
# on a buffer that the guides did not cover, and the resizer with RSZ-0074,
# on the platform's gcd.
source_step_tcl PRE GLOBAL_ROUTE
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# repair_design has no bound of its own. On gcd with an unreachable slew
# limit of 40 ps it had not left its first iteration after 25 minutes. It
# runs ahead of the incremental mode, in which it checked about 600 nets a
# minute on the block's global routes against 7,000 outside it (run G29).
# The nets that it changes are still routed at the end of that mode, as in
# the flow's own repair on the global routes.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
global_route -start_incremental

# Clock pins
# repair_design leaves clock nets alone. A clock driver whose loads miss
# the slew limit or the pulse width takes the next whole drive strength of
# its own family and threshold voltage, so that the tree keeps its shape.
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+)x(\d+)f?(_.*)$} [$master getName] -> family drive suffix]} {
    return ""
  }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^${family}x(\\d+)f?${suffix}\$" [$candidate getName] -> other]} continue
      if {$other <= $drive} continue
      if {$best eq "" || $other < $best_drive} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

set clock_resized 0
for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
  set drivers [dict create]
  set pulse [lmap pin [failing_pins min_pulse_width] {
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  foreach iterm [concat [clock_pins [failing_pins max_slew]] $pulse] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
      replace_cell $name [$master getName]
      incr resized
    }
  }
  utl::info FLW 974 "eco: clock pass $pass, [dict size $drivers] drivers of failing clock pins, $resized resized"
  incr clock_resized $resized
  if {!$resized} break
}

# Pin swaps and buffer removal are left out. On the platform's gcd the
# repair's eight swaps took its own WNS from -140.6 to -179.1 ps, and a
# removed buffer stopped the global router (GRT-0013), which holds none of
# the nets that were routed before the ECO.
if {$::env(ECO_SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -repair_tns $::env(ECO_SETUP_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_PASSES) -skip_last_gasp -skip_pin_swap \
    -skip_buffer_removal -verbose
}

# Hold repair can leave endpoints behind in a round (RSZ-0064), so it runs
# again, bounded, while the count of failing endpoints falls.
set hold_scene [sta::find_scene $::env(ECO_HOLD_CORNER)]
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set failing [sta::endpoint_violation_count min]
  if {!$failing} break
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_repairs_per_pass $::env(ECO_HOLD_PER_PASS) \
    -max_passes $::env(ECO_HOLD_PASSES) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT) -verbose
  set left [sta::endpoint_violation_count min]
  utl::info FLW 975 [format "eco: hold round %d, %d to %d failing endpoints, WNS %.1f ps at %s" \
    $round $failing $left [expr {[sta::worst_slack_scene $hold_scene min] * 1e12}] $::env(ECO_HOLD_CORNER)]
  if {$left >= $failing} break
}

# ----------------------------------------------------------------------------
# Legalisation of changed cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells $name
  }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed or one of its cells moved or
# was resized.
set changed_nets [dict create]
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [dict values $changed_nets]

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

# Held nets
# global_route -end_incremental destroys the wires of every net, not only
# those that it routed (all 463 other nets of the platform's gcd), and the
# router then routed the whole block again (runs E14 and E15). The wires of
# the nets that keep their routing are therefore detached around it.
set held [dict create]
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set held $net $wire
  }
}
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect

# Every net without wires is routed, also one that the repair changed
# without a change of pins.
set routed_nets [lmap net [signal_nets $block] {
  if {[dict exists $held $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  $net getName
}]
set stream [open $::env(REPORTS_DIR)/5_4_eco_nets.txt w]
puts $stream [join [lsort $routed_nets] \n]
close $stream
utl::info FLW 976 "eco: [llength $changed_cells] cells new or changed, $removed_cells removed, $clock_resized clock drivers resized, [llength $routed_nets] nets to route, [dict size $held] held"

# During the route a held net is a special net whose special wires copy
# its detached wire. The router neither routes nor moves special wires,
# but keeps its spacing to them. The wires are ROUTED, since the router
# stalls on FIXED wires. Its guides would stop the router (DRT-0218), so
# they are kept aside as well. The router writes the special wires back as
# the net's own wire, and that copy is dropped for the detached original.
proc hold_net {net wire} {
  set guides [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]
  }]
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via \
          [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  set special [$net isSpecial]
  $net setSpecial
  list $guides [$swire getId] $special
}

proc release_net {net wire hold} {
  lassign $hold guides swire_id special
  foreach swire [$net getSWires] {
    if {!$special || [$swire getId] == $swire_id} {
      odb::dbSWire_destroy $swire
    }
  }
  if {!$special} {
    $net clearSpecial
  }
  destroy_wires [list $net]
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}

set holds [dict create]
dict for {net wire} $held {
  dict set holds $net [hold_net $net $wire]
}

# With its own pin access the router stopped with signal 11 as it wrote the
# access points of the special nets to the database, so it reads those of
# the pin_access above.
set route_args [concat $access_args -no_pin_access]
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -output_drc $drc_report -verbose 1

# An ECO route can stop with DRT-1231 on a pin without access point. A held
# net named in the stop is released, loses its wires and is routed with
# the rest, and the route runs again a bounded number of times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {![string match *DRT-1231* $message] || $attempt > $::env(ECO_ROUTE_RETRIES)} {
    error $message
  }
  set released 0
  foreach {-> pin} [regexp -all -inline {(\S+/\S+) \(} $message] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $held $net]} continue
    release_net $net [dict get $held $net] [dict get $holds $net]
    destroy_wires [list $net]
    dict unset held $net
    incr released
  }
  if {!$released} {
    utl::error FLW 977 "eco: no held net found in the router's stop: $message"
  }
  utl::warn FLW 978 "eco: DRT-1231, $released held nets released, route attempt [expr {$attempt + 1}]"
}

dict for {net wire} $held {
  release_net $net $wire [dict get $holds $net]
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 979 "eco: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written ahead of the extraction, which rewrites the
# wires that it reads. The router's check read 6,030 violations on the
# platform's gcd after an extraction and 11 before it, on the same shapes.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc

extract_corners $spef
report_figures after $drc_report
