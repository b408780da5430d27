# ============================================================================
# scan_restitch.tcl : chain order by clock leaf after the tree
# ============================================================================

# Chains stitched by location alone cross between leaves of different
# latency at almost every step, and 25,007 shift paths then missed hold by
# up to 156 ps (run F1). Each chain keeps its flops, but the flops of one
# leaf net now follow each other, leaves in the order in which the chain
# first reached them. Only the steps from one leaf to the next are left to
# hold repair.

set block [ord::get_db_block]
set chain_count 16

# Scan inputs and chain outputs that a net reaches, through the buffers that
# repair put on the way
proc chain_loads {net out_buffer} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || $inst eq $out_buffer} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]] &&
                ![string match scan_*_buffer_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A flop whose clock comes through a clock gate
proc gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc restitch_chain {chain} {
  set block [ord::get_db_block]
  set first_net [$block findNet "scan_in_chain_$chain"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$first_net eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 940 "chain $chain has no stitched ends"
  }

  # Walk the chain from its input buffer to its output buffer
  set flops {}
  set net $first_net
  while {1} {
    set loads [chain_loads $net $out_buffer]
    if {[llength $loads] != 1} {
      utl::error FLW 941 "chain $chain has [llength $loads] successors at net [$net getName]"
    }
    set next [[lindex $loads 0] getInst]
    if {$next eq $out_buffer} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      utl::error FLW 942 "chain $chain does not end"
    }
  }

  # The first reset stage feeds only the second, and the two stay together
  set units {}
  set skip ""
  foreach flop $flops {
    if {$flop eq $skip} continue
    set unit [list $flop]
    if {[string match "*reset_pipe*reset_port*" [$flop getName]]} {
      set next [[lindex [chain_loads [[$flop findITerm QN] getNet] $out_buffer] 0] getInst]
      lappend unit $next
      set skip $next
    }
    lappend units $unit
  }

  # Group by the net on the clock pin, leaves in order of first visit
  set leaf_order {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    set key [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]
    if {![dict exists $leaf_order $key]} {
      dict set leaf_order $key {}
    }
    dict lappend leaf_order $key $unit
  }
  set ordered_units {}
  dict for {key group} $leaf_order {
    lappend ordered_units {*}$group
  }

  # The first and last flops of a chain are port registers of the scan
  # ports, which must hang on the free clock like every port register: a
  # flop behind a clock gate is moved away from either end.
  set free {}
  foreach unit $ordered_units {
    if {[llength $unit] == 1 && ![gated [lindex $unit 0]]} {
      lappend free $unit
    }
  }
  if {[llength $free] >= 2} {
    set first [lindex $free 0]
    set last  [lindex $free end]
    set middle [lsearch -all -inline -not -exact $ordered_units $first]
    set middle [lsearch -all -inline -not -exact $middle $last]
    set ordered_units [concat [list $first] $middle [list $last]]
  }
  set order {}
  foreach unit $ordered_units {
    lappend order {*}$unit
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 944 "chain $chain lost flops in the new order"
  }

  # Stitch again in the new order
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_pin [$out_buffer findITerm A]
  $out_pin disconnect
  $out_pin connect $previous

  # Leaf changes along the chain, each a shift path that repair may need
  set changes 0
  set last ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return [list [llength $order] [dict size $leaf_order] $changes $order]
}

set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report [format "%-6s %6s %7s %8s" chain flops leaves changes]
set total_changes 0
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [restitch_chain $chain] length leaves changes order
  puts $report [format "%-6d %6d %7d %8d" $chain $length $leaves $changes]
  incr total_changes $changes
  lappend orders $order
}
puts $report ""
puts $report [format "%-6s %6s  %s" chain place instance]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set place 1
  foreach flop [lindex $orders $chain] {
    puts $report [format "%-6d %6d  %s" $chain $place [$flop getName]]
    incr place
  }
}
close $report
utl::info FLW 945 "scan: chains restitched by clock leaf, $total_changes leaf changes along $chain_count chains"
