# ==============================================================================
# rru.toml : sign-off configuration of the flat block rru
# ==============================================================================

include = "signoff/rru.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Implementation views
# ------------------------------------------------------------------------------

[files]
synth = "build/rru/results/asap7/rru/base/1_2_yosys.v"
odb   = "build/rru/results/asap7/rru/base/6_final.odb"
gds   = "build/rru/results/asap7/rru/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rru.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rru_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own simulation models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched in the flow after synthesis; scan_en is 0 in the functional mode"

# ------------------------------------------------------------------------------
# Port budgets in scan shift
# ------------------------------------------------------------------------------

# The shift constraints keep the functional budgets on the functional ports,
# so that no port is unconstrained at 10 ns.
[[timing.port]]
name      = "mac_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "xbar_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff   = 10

[[timing.port]]
name     = "die_*"
modes    = ["shift"]
input_ns = [0.0, 0.510]
