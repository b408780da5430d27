# ------------------------------------------------------------------------------
# rru.limits.toml : sign-off targets of the Rewarewa-RRU specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned size. The specification estimates 50,000 cells;
# trial synthesis with eight banks gave about 120,000, since the 128 reorder
# contexts and the age pick over them are held in flops, so the plan now
# counts 120,000
cells = 240000

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                      = "SS"
macro_mw.fakeram7_64x256    = 1.6
macro_mw.fakeram7_128x64    = 0.9
macro_mw.fakeregfile_128x64 = 0.9

# ------------------------------------------------------------------------------
# Clock by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets by edge
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# West edge, port MAC
[[timing.port]]
name      = "mac_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# East edge, core crossbar across a channel
[[timing.port]]
name      = "xbar_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff   = 10

# North edge, die center
[[timing.port]]
name     = "die_*"
modes    = ["func"]
input_ns = [0.0, 0.510]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze from 50 % utilisation at an aspect of 1.5: core
# 250.668 x 376.110 um, die 254.988 x 382.590 um
[[goal]]
figure = "die_area_um2"
max    = 97556

# ------------------------------------------------------------------------------
# Testbench figures
# ------------------------------------------------------------------------------

# Sustained workload, one flit per cycle each way
[[goal]]
figure = "bench_egress_gbps"
min    = 544

[[goal]]
figure = "bench_rx_gbps"
min    = 544

[[goal]]
figure = "bench_tx_to_egress_cycles"
max    = 6

# Same destination on consecutive cycles
[[goal]]
figure = "bench_same_dest_gap_cycles"
max    = 1

# Link-down to failed plane idle, table swapped and credits back
[[goal]]
figure = "bench_reroute_cycles"
max    = 300
