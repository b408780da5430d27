# ============================================================================
# hold_ports.tcl : hold delay on paths from input ports
# ============================================================================

# The hold repair visits each failing endpoint once and adds one buffer per
# stage of its path, so a port path of two or three stages gains about 40 ps
# where the port registers need up to 160 ps, and every path that misses by
# more than a few stages' delay is left short. Delay is added here in series
# at the failing loads, one chain for the loads that share a net, sized from
# the hold shortfall at the fast corner and the setup slack at the slow one.
# The caller names the mode whose constraints are loaded in hold_ports_mode:
# func after the functional repair, shift inside shift_hold.tcl, where the
# same chains mend the scan enable and scan input pins that the shift repair
# leaves short.

if {![info exists hold_ports_mode] || $hold_ports_mode ni {func shift}} {
  utl::error FLW 946 "hold_ports: hold_ports_mode must be func or shift"
}
set hold_target      5.0
set setup_floor      10.0
set delay_cell       BUFx2_ASAP7_75t_SL
set max_rounds       6
set port_path_limit  100000

# SLVT has the lowest slow-to-fast delay ratio of the allowed buffers (about
# 1.7 against 1.9 for RVT), which matters because setup at SS bounds the
# delay. The per-cell figures are the derated library delays at 3 fF.
set hold_per_cell    [expr {0.95 * 12.7}]
set setup_per_cell   [expr {1.05 * 21.2 * 1.15}]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $delay_cell]

# ----------------------------------------------------------------------------
# Failing port paths
# ----------------------------------------------------------------------------

# Endpoint pin, hold slack at the fast corner, and the net that drives it.
# Path objects do not survive a netlist change, so only these are kept.
proc port_hold_failures {target limit {scope ports}} {
  set from [expr {$scope eq "ports" ? [list -from [all_inputs]] : {}}]
  set failures {}
  foreach path [find_timing_paths {*}$from -path_delay min -corner fast \
                  -slack_max $target -group_path_count $limit -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend failures [list $pin [get_property $path slack] \
                        [get_full_name [get_nets -of_objects $pin]]]
  }
  if {[llength $failures] >= $limit} {
    utl::error FLW 941 "hold_ports: $limit $scope paths or more, the search was cut short"
  }
  return $failures
}

# ----------------------------------------------------------------------------
# Delay insertion
# ----------------------------------------------------------------------------

set setup_before [dict create]
set touched_pins [dict create]
set serial 0
set added 0
set setup_limited [dict create]

# Input ports first, whose paths need the longest chains, then every other
# endpoint that the repair left short, scan inputs among them.
foreach scope {ports all} {
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set failures [port_hold_failures $hold_target $port_path_limit $scope]
    if {![llength $failures]} break

    set groups [dict create]
    foreach failure $failures {
      lassign $failure pin slack net
      dict lappend groups $net [list $pin $slack]
    }

    set chains {}
    dict for {net loads} $groups {
      set need 0.0
      set budget 1e9
      set pins {}
      foreach load $loads {
        lassign $load pin slack
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {![dict exists $setup_before $name]} {
          dict set setup_before $name $setup
          dict set touched_pins $name $pin
        }
        set need [expr {max($need, $hold_target - $slack)}]
        set budget [expr {min($budget, $setup - $setup_floor)}]
        lappend pins $pin
      }
      set count [expr {int(ceil($need / $hold_per_cell))}]
      set allowed [expr {$budget > 0 ? int(floor($budget / $setup_per_cell)) : 0}]
      if {$allowed < $count} {
        foreach pin $pins {
          dict set setup_limited [get_full_name $pin] 1
        }
        set count $allowed
      }
      if {$count > 0} {
        lappend chains [list $net $pins $count]
      }
    }
    if {![llength $chains]} break

    # Each chain is placed at its first load and legalized at the end. The
    # buffers are made in the database because insert_buffer -load_pins
    # crashed on these loads (signal 11 in makeNewInstName).
    foreach chain $chains {
      lassign $chain net pins count
      set loads [lmap pin $pins {sta::sta_to_db_pin $pin}]
      set box [[[lindex $loads 0] getInst] getBBox]
      set input_net [[lindex $loads 0] getNet]
      for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst hold_port_$serial] ne "NULL" || [$block findNet hold_port_net_$serial] ne "NULL"} {
          incr serial
        }
        set buffer [odb::dbInst_create $block $delay_master hold_port_$serial]
        set output_net [odb::dbNet_create $block hold_port_net_$serial]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        set input_net $output_net
        incr serial
        incr added
      }
      foreach load $loads {
        $load disconnect
        $load connect $input_net
      }
    }
    estimate_parasitics -placement
    utl::info FLW 942 "hold_ports $hold_ports_mode: $scope, round $round, [llength $failures] endpoints, [llength $chains] chains"
  }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set remaining [port_hold_failures 0.0 $port_path_limit all]
set touched [dict keys $setup_before]
set worst_hold 1e9
set worst_setup 1e9
set setup_broken {}
dict for {name pin} $touched_pins {
  set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
  set setup [get_property $pin slack_max]
  set worst_setup [expr {min($worst_setup, $setup)}]
  if {$setup < min([dict get $setup_before $name], 0.0)} {
    lappend setup_broken $name
  }
}
set fixed [llength $touched]
foreach failure $remaining {
  if {[dict exists $setup_before [get_full_name [lindex $failure 0]]]} {
    incr fixed -1
  }
}

utl::info FLW 943 [format "hold_ports %s: %d of %d endpoints fixed, %d buffers added, worst hold %.1f ps and setup %.1f ps on them, %d limited by setup" \
  $hold_ports_mode $fixed [llength $touched] $added \
  [expr {[llength $touched] ? $worst_hold : 0.0}] [expr {[llength $touched] ? $worst_setup : 0.0}] \
  [dict size $setup_limited]]

# The hold search covers the fast corner. Setup is read over both corners.
if {[llength $remaining] || [llength $setup_broken]} {
  utl::warn FLW 944 "hold_ports $hold_ports_mode: FAIL, [llength $remaining] endpoints miss hold, [llength $setup_broken] touched endpoints lost setup"
} else {
  utl::info FLW 945 "hold_ports $hold_ports_mode: pass, no endpoint misses hold at the fast corner"
}
