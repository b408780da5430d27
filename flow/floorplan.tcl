# ============================================================================
# floorplan.tcl : pin placement and the M7 reservation
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set die_w [to_um [$die xMax]]
set die_h [to_um [$die yMax]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of one group in bit order, each bus from bit 0 up
proc group_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        lappend bits [list $index $name]
        unset index
      }
    }
    if {![llength $bits]} {
      utl::error FLW 902 "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Pins of a group evenly along an edge, from one end of a span to the other
proc place_group {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_w [to_um [$die xMax]]
  set die_h [to_um [$die yMax]]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set size [pin_size $layer]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_w $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr i
  }
}

# The flit buses take the long edges. Receive pins face the bank array,
# from its south row to its north row, so that the write words and read
# words cross the array spread over its whole height. Transmit pins take the
# north band above the array. The array's place follows macros.tcl.
set core_y0     [to_um [[$block getCoreArea] yMin]]
set flit_master [[ord::get_db] findMaster fakeram7_64x256]
set array_from  [expr {$core_y0 + $::array_south_band}]
set array_to    [expr {$array_from + 4 * [to_um [$flit_master getHeight]]}]

set lower_from $array_from
set lower_to   $array_to
set upper_from [expr {$array_to + 2.0}]
set upper_to   [expr {$die_h - 2.0}]

# West edge, port MAC
place_group [group_pins {mac_rx_data* mac_rx_valid mac_rx_ready}] M6 west \
  $lower_from $lower_to
place_group [group_pins {mac_tx_valid mac_tx_ready mac_tx_data*}] M6 west \
  $upper_from $upper_to

# East edge, core crossbar. The ingress header (the first 80 bits), plane,
# valid and credits face the reorder logic in the south band; in run F2,
# with the header along the array, that logic was drawn into channel 2.
set ingress_data [group_pins {xbar_in_data*}]
set header_from [expr {$core_y0 + 4.0}]
set header_to   [expr {$array_from - 2.0}]
place_group [concat [group_pins {xbar_in_credit* xbar_in_valid xbar_in_plane*}] \
  [lrange $ingress_data 0 79]] M6 east $header_from $header_to
place_group [lrange $ingress_data 80 end] M6 east $lower_from $lower_to
place_group [group_pins {xbar_eg_valid xbar_eg_plane* xbar_eg_data*}] M6 east \
  $upper_from $upper_to

# North edge, clock and die centre, 1 um apart around the middle
set north [group_pins {die_link_down* die_credit* die_rst_n clk die_time*}]
set half [expr {[llength $north] / 2.0}]
place_group $north M5 north [expr {$die_w / 2 - $half}] [expr {$die_w / 2 + $half}]

# South edge, test. Each chain's input and output sit together, spread over
# the width so that chains can be stitched by location.
set south {}
foreach chain [lsort -integer [lmap name [group_pins scan_in*] {
  regexp {\[(\d+)\]} $name -> index
  set index
}]] {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle scan_en]
place_group $south M5 south [expr {0.02 * $die_w}] [expr {0.98 * $die_w}]

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# The die keeps an evenly spread third of the M7 tracks for port buses that
# pass over the block. They are routing blockages in stripes of whole tracks,
# one stripe in the middle of each period of about 12 um.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set track_count [llength $tracks]
set periods [expr {round($die_w / 12.0)}]
set period_tracks [expr {$track_count / $periods}]
# Rounded up, so that the stripes hold at least a third of all tracks (run
# R2p's 63 of 189 a period left 1,323 of 3,984, five short).
set reserved_tracks [expr {int(ceil($track_count / 3.0 / $periods))}]
set lead [expr {($period_tracks - $reserved_tracks) / 2}]
set half_width [expr {[$m7 getWidth] / 2}]

for {set period 0} {$period < $periods} {incr period} {
  set first [expr {$period * $period_tracks + $lead}]
  set last  [expr {$first + $reserved_tracks - 1}]
  set x0 [expr {[lindex $tracks $first] - $half_width}]
  set x1 [expr {[lindex $tracks $last] + $half_width}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
}
utl::info FLW 903 "M7: $periods stripes of $reserved_tracks tracks in $track_count"
