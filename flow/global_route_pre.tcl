# ============================================================================
# global_route_pre.tcl : routing layers and capacity before global routing
# ============================================================================

# Signals route on M2 to M7 and the tree on M4 to M7; M8 and M9 carry only
# power, and the M7 reservation stands as obstructions from the floorplan.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# M2 takes most of the pin access under the cells' M1 pins, so the global
# router leaves half of it to the detailed router, and a third of M3 for
# the vias above. The upper layers, with no pin access and long straight
# runs, keep 10 %. In run F1, 25 % there left the flit buses over the bank
# array short of horizontal tracks, and in run G1, at 15 %, the overflow
# left at the fifth pass was one or two tracks in gcells over the middle
# columns and channel 1, where the macros' obstructions leave M6 as the
# only horizontal layer. These are set
# here and not for the placer, which would read them as congestion and
# inflate the cells.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# Incremental routes
# The flow's script passes its global-route arguments only to the first
# route, so an incremental route after it stops with GRT-0116 while overflow
# remains (run P6, after the first route ended at 724 tracks). Each
# incremental route is given -allow_congestion too, so that the overflow is
# handed to the detailed router as in the first route.
if {[info commands ::rru_global_route] eq ""} {
  rename ::global_route ::rru_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::rru_global_route {*}$args
  }
}
