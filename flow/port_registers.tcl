# ============================================================================
# port_registers.tcl : registers on port paths, grouped by die edge
# ============================================================================

# Registers on the timing paths that start or end at a port, as a dict of
# edge and instance names. scan_en is held by case analysis in the
# functional mode, reaches every scan flop in shift, and has no port
# register; clocks are no data ports.
proc port_registers_by_edge {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set inputs {}
  set outputs {}
  set port_edge [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "scan_en" || $name in $clock_ports} continue
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      dict set port_edge $name west
    } elseif {[$box xMax] >= [$die xMax]} {
      dict set port_edge $name east
    } elseif {[$box yMin] <= [$die yMin]} {
      dict set port_edge $name south
    } else {
      dict set port_edge $name north
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }

  set found [dict create west {} east {} south {} north {}]
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set edge [dict get $port_edge [get_full_name [get_property $path startpoint]]]
    set inst [port_path_register [get_property $path endpoint]]
    if {$inst ne ""} {
      dict lappend found $edge [$inst getName]
    }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set edge [dict get $port_edge [get_full_name [get_property $path endpoint]]]
    set inst [port_path_register [get_property $path startpoint]]
    if {$inst ne ""} {
      dict lappend found $edge [$inst getName]
    }
  }
  return [dict map {edge names} $found {lsort -unique $names}]
}

# The flop behind a path's end, or "" for a port or a macro
proc port_path_register {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  return $inst
}
