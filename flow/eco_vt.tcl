# ============================================================================
# eco_vt.tcl : SLVT swap on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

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
set spef $::env(RESULTS_DIR)/5_4_eco.spef

proc report_figures {stage} {
  set setup [sta::find_scene $::env(ECO_SETUP_CORNER)]
  set hold [sta::find_scene $::env(ECO_HOLD_CORNER)]
  utl::info FLW 990 [format "eco vt %s: setup WNS %.1f ps TNS %.1f ns at %s, hold WNS %.1f ps TNS %.1f ns at %s" \
    $stage \
    [expr {min([sta::worst_slack_scene $setup max], 0.0) * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $setup max] * 1e9}] $::env(ECO_SETUP_CORNER) \
    [expr {min([sta::worst_slack_scene $hold min], 0.0) * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $hold min] * 1e9}] $::env(ECO_HOLD_CORNER)]
}

# Extraction session
# The extractor rewrites the wires that it reads, so the swap reads its
# SPEF in a session of its own and writes a database that no extraction
# has touched.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_figures before

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# An SLVT twin has the footprint and pins of its cell, so the wires stay as
# routed. Every logic cell on the worst path to each endpoint short of the
# margin at the slow corner takes its twin, as in the placement stage's
# sweeps, unless it lies on the worst hold path to an endpoint within the
# guard at FF, since the faster cell takes hold slack there. In run E19 on run
# R9's routed database and sign-off's parasitics, three sweeps took setup
# from -314.1 to -270.2 ps and TNS from -98.1 to -41.1 ns.
source $::env(FLOW_DIR)/vt_swap.tcl

set db [ord::get_db]
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
  lassign [slvt_share] slvt total
  set limit [expr {int($::env(ECO_VT_MAX_SHARE) * $total)}]

  # Cells on the worst hold path to each endpoint within the guard at FF
  set held [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $::env(ECO_HOLD_CORNER) \
                      -slack_max $::env(ECO_VT_HOLD_GUARD) \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict set held [[$iterm getInst] getName] 1
    }
  }

  # Path objects do not survive a new master, so the cells are gathered
  # first and swapped after.
  set candidates {}
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner $::env(ECO_SETUP_CORNER) \
                      -slack_max $::env(ECO_VT_MARGIN) \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend candidates $inst
    }
  }

  set swapped 0
  set guarded 0
  foreach inst $candidates {
    if {![swappable $inst]} continue
    if {$slvt + $swapped >= $limit} break
    regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} twin
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    if {[dict exists $held [$inst getName]]} {
      incr guarded
      continue
    }
    $inst swapMaster $twin_master
    incr swapped
  }
  # A new master drops the parasitics of the nets on its pins, so the
  # SPEF is read again.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  utl::info FLW 991 "eco vt: pass $pass, $swapped cells to SLVT, $guarded kept for hold, [expr {$slvt + $swapped}] of $total SLVT"
  report_figures "pass $pass"
  if {$swapped == 0} break
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The routed tree no longer has the balance of the global routes, and a
# delay cell added or taken off now would need new wires. The delay cells
# and the buffer of each leaf on a failing path take a faster or a slower
# twin instead, as flow/clock_skew.tcl moves leaves before the route: the
# faster one where the leaf's registers launch the failing path, the slower
# one where they capture it, while the hold slack that the move takes stays
# above the guard at FF. A step is taken as 5 ps for each cell swapped.
source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(FLOW_DIR)/clock_skew.tcl

# Cells of a leaf: the delay cells in front of its handle and its buffer
proc leaf_cells {handle} {
  set cells {}
  set inst [$handle getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
  set net [$handle getNet]
  while {[llength [$net getITerms]] == 2} {
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} break
    lappend cells $pad
    set net [[$pad findITerm A] getNet]
  }
  return $cells
}

set block [ord::get_db_block]
set fixed [input_port_leaves]
dict for {name value} [output_port_leaves] {
  dict set fixed $name 1
}
for {set pass 1} {$pass <= $::env(ECO_CLOCK_VT_PASSES)} {incr pass} {
  lassign [slvt_share] slvt total
  set limit [expr {int($::env(ECO_VT_MAX_SHARE) * $total)}]
  set earlier 0
  set later 0
  set guarded 0
  set swaps {}
  dict for {name entry} [leaf_slacks] {
    lassign $entry capture launch capture_hold launch_hold
    if {min($capture, $launch) >= 0.0 || $capture > 1e8 || $launch > 1e8} continue
    if {abs($launch - $capture) < 10.0 || [dict exists $fixed $name]} continue
    set handle [leaf_handle [$block findNet $name]]
    if {$handle eq ""} continue
    set cells [leaf_cells $handle]
    set step [expr {5.0 * [llength $cells]}]
    if {$launch < $capture} {
      if {$launch_hold - $step < $::env(ECO_VT_HOLD_GUARD)} {
        incr guarded
        continue
      }
      foreach inst $cells {
        lappend swaps $inst faster
      }
      incr earlier
    } else {
      if {$capture_hold - $step < $::env(ECO_VT_HOLD_GUARD)} {
        incr guarded
        continue
      }
      foreach inst $cells {
        lappend swaps $inst slower
      }
      incr later
    }
  }
  set swapped 0
  foreach {inst direction} $swaps {
    set master [[$inst getMaster] getName]
    if {$direction eq "faster"} {
      if {$slvt + $swapped >= $limit} continue
      set twin [regsub {_L$} $master {_SL}]
    } else {
      set twin [regsub {_(L|SL)$} $master {_R}]
    }
    if {$twin eq $master} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    if {$direction eq "faster"} {
      incr swapped
    }
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  utl::info FLW 993 "eco vt: clock pass $pass, $earlier leaves earlier, $later later, $guarded kept for hold, [expr {[llength $swaps] / 2}] cells swapped"
  report_figures "clock pass $pass"
  if {[llength $swaps] == 0} break
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The driver of each pin over its slew limit at the slow corner takes its
# SLVT twin, under the same hold guard and share bound. On run R10's
# routed database two such passes took the report's lines over the limit
# from 230 to 182, with setup and hold unchanged (trial E21).
proc slew_report {tag} {
  set report $::env(RESULTS_DIR)/5_4_eco_slew_$tag.rpt
  report_check_types -max_slew -violators > $report
  return $report
}

set block [ord::get_db_block]
for {set pass 1} {$pass <= $::env(ECO_VT_SLEW_PASSES)} {incr pass} {
  lassign [slvt_share] slvt total
  set limit [expr {int($::env(ECO_VT_MAX_SHARE) * $total)}]

  set held [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $::env(ECO_HOLD_CORNER) \
                      -slack_max $::env(ECO_VT_HOLD_GUARD) \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict set held [[$iterm getInst] getName] 1
    }
  }

  set drivers [dict create]
  set over 0
  set report [open [slew_report $pass]]
  while {[gets $report line] >= 0} {
    if {![string match "*VIOLATED*" $line]} continue
    incr over
    set iterm [$block findITerm [lindex $line 0]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [$term getInst]
      }
    }
  }
  close $report

  set swapped 0
  set guarded 0
  dict for {name inst} $drivers {
    if {![swappable $inst]} continue
    if {$slvt + $swapped >= $limit} break
    if {[dict exists $held $name]} {
      incr guarded
      continue
    }
    regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} twin
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    incr swapped
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  utl::info FLW 992 "eco vt: slew pass $pass, $over report lines over the limit, [dict size $drivers] drivers, $swapped to SLVT, $guarded kept for hold"
  report_figures "slew pass $pass"
  if {$swapped == 0} break
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
