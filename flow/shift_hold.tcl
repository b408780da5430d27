# ============================================================================
# shift_hold.tcl : hold repair of the scan shift paths
# ============================================================================

# The functional constraints hold scan_en at 0, as sign-off does, so the
# repair in that mode never sees the paths from one scan flop to the next,
# nor those from scan_en to the scan enable and clock gate pins.
# They are repaired here under the shift mode's own constraints, and the
# functional constraints are read again after. shift_parasitics names the
# estimate, placement or global_routing.

read_sdc $::env(RRU_SHIFT_SDC)
estimate_parasitics -$shift_parasitics
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) \
  -allow_setup_violations \
  -max_repairs_per_pass $::env(HOLD_REPAIR_PER_PASS) \
  -max_passes $::env(HOLD_REPAIR_PASSES) \
  -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PCT) -verbose
report_worst_slack -min -digits 1

# The repair adds one buffer a stage and can stall on a single endpoint,
# so delay chains sized from the shortfall finish the scan enable and scan
# input pins.
set hold_ports_mode shift
source $::env(FLOW_DIR)/hold_ports.tcl
read_sdc $::env(RRU_SDC)
estimate_parasitics -$shift_parasitics
