# ==============================================================================
# rru.toml : sign-off configuration of the flat block rru
# ==============================================================================

include  = "signoff/rru.limits.toml"
design   = "design.json"

# A flat block of about 130,000 placed cells; every tool's time-out is
# three times the default
patience = 3

# ------------------------------------------------------------------------------
# Implementation views
# ------------------------------------------------------------------------------

[files]
synth = "build/rru/results/asap7/rru/base/1_2_yosys.v"
odb   = "build/rru/results/asap7/rru/eco/6_final.odb"
gds   = "build/rru/results/asap7/rru/eco/6_final.gds"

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
# Unread inputs
# ------------------------------------------------------------------------------

# The block overwrites bits 79:16 and 13:7 of every transmit flit's header
# (Rewarewa-RRU interface, section 3.1), so the transmit port never reads
# them.
[[allow]]
what   = "unread_input"
names  = [
  "mac_tx_data[7]", "mac_tx_data[8]", "mac_tx_data[9]", "mac_tx_data[10]", "mac_tx_data[11]", "mac_tx_data[12]",
  "mac_tx_data[13]", "mac_tx_data[16]", "mac_tx_data[17]", "mac_tx_data[18]", "mac_tx_data[19]", "mac_tx_data[20]",
  "mac_tx_data[21]", "mac_tx_data[22]", "mac_tx_data[23]", "mac_tx_data[24]", "mac_tx_data[25]", "mac_tx_data[26]",
  "mac_tx_data[27]", "mac_tx_data[28]", "mac_tx_data[29]", "mac_tx_data[30]", "mac_tx_data[31]", "mac_tx_data[32]",
  "mac_tx_data[33]", "mac_tx_data[34]", "mac_tx_data[35]", "mac_tx_data[36]", "mac_tx_data[37]", "mac_tx_data[38]",
  "mac_tx_data[39]", "mac_tx_data[40]", "mac_tx_data[41]", "mac_tx_data[42]", "mac_tx_data[43]", "mac_tx_data[44]",
  "mac_tx_data[45]", "mac_tx_data[46]", "mac_tx_data[47]", "mac_tx_data[48]", "mac_tx_data[49]", "mac_tx_data[50]",
  "mac_tx_data[51]", "mac_tx_data[52]", "mac_tx_data[53]", "mac_tx_data[54]", "mac_tx_data[55]", "mac_tx_data[56]",
  "mac_tx_data[57]", "mac_tx_data[58]", "mac_tx_data[59]", "mac_tx_data[60]", "mac_tx_data[61]", "mac_tx_data[62]",
  "mac_tx_data[63]", "mac_tx_data[64]", "mac_tx_data[65]", "mac_tx_data[66]", "mac_tx_data[67]", "mac_tx_data[68]",
  "mac_tx_data[69]", "mac_tx_data[70]", "mac_tx_data[71]", "mac_tx_data[72]", "mac_tx_data[73]", "mac_tx_data[74]",
  "mac_tx_data[75]", "mac_tx_data[76]", "mac_tx_data[77]", "mac_tx_data[78]", "mac_tx_data[79]",
]
reason = "header bits 79:16 and 13:7 of a transmit flit are overwritten by the block and never read"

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

# Scan ports, live once the chains are stitched. In function they carry
# nothing and keep the east edge's budget; in shift the tester drives and
# strobes them within 2 ns of the 10 ns cycle.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# Activity for power and IR drop is taken over the sustained traffic of the
# workload run, whose start and end the bench prints as figures.
#
# The die feeds each rail from bumps on a 50 um grid, the rails offset by half
# a pitch. Generated by scripts/power_sources.py from the floorplan database;
# run it again when the grid or the outline changes.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"
sources.VDD = [
  ["M9", 30.160, 28.240],
  ["M9", 78.160, 28.240],
  ["M9", 126.160, 28.240],
  ["M9", 180.160, 28.240],
  ["M9", 228.160, 28.240],
  ["M9", 30.160, 78.240],
  ["M9", 78.160, 78.240],
  ["M9", 126.160, 78.240],
  ["M9", 180.160, 78.240],
  ["M9", 228.160, 78.240],
  ["M9", 30.160, 128.240],
  ["M9", 78.160, 128.240],
  ["M9", 126.160, 128.240],
  ["M9", 180.160, 128.240],
  ["M9", 228.160, 128.240],
  ["M9", 30.160, 178.240],
  ["M9", 78.160, 178.240],
  ["M9", 126.160, 178.240],
  ["M9", 180.160, 178.240],
  ["M9", 228.160, 178.240],
  ["M9", 30.160, 228.240],
  ["M9", 78.160, 228.240],
  ["M9", 126.160, 228.240],
  ["M9", 180.160, 228.240],
  ["M9", 228.160, 228.240],
  ["M9", 30.160, 278.240],
  ["M9", 78.160, 278.240],
  ["M9", 126.160, 278.240],
  ["M9", 180.160, 278.240],
  ["M9", 228.160, 278.240],
  ["M9", 30.160, 328.240],
  ["M9", 78.160, 328.240],
  ["M9", 126.160, 328.240],
  ["M9", 180.160, 328.240],
  ["M9", 228.160, 328.240],
  ["M9", 30.160, 378.240],
  ["M9", 78.160, 378.240],
  ["M9", 126.160, 378.240],
  ["M9", 180.160, 378.240],
  ["M9", 228.160, 378.240],
]
sources.VSS = [
  ["M9", 51.160, 53.240],
  ["M9", 105.160, 53.240],
  ["M9", 153.160, 53.240],
  ["M9", 201.160, 53.240],
  ["M9", 249.160, 53.240],
  ["M9", 51.160, 103.240],
  ["M9", 105.160, 103.240],
  ["M9", 153.160, 103.240],
  ["M9", 201.160, 103.240],
  ["M9", 249.160, 103.240],
  ["M9", 51.160, 153.240],
  ["M9", 105.160, 153.240],
  ["M9", 153.160, 153.240],
  ["M9", 201.160, 153.240],
  ["M9", 249.160, 153.240],
  ["M9", 51.160, 203.240],
  ["M9", 105.160, 203.240],
  ["M9", 153.160, 203.240],
  ["M9", 201.160, 203.240],
  ["M9", 249.160, 203.240],
  ["M9", 51.160, 253.240],
  ["M9", 105.160, 253.240],
  ["M9", 153.160, 253.240],
  ["M9", 201.160, 253.240],
  ["M9", 249.160, 253.240],
  ["M9", 51.160, 303.240],
  ["M9", 105.160, 303.240],
  ["M9", 153.160, 303.240],
  ["M9", 201.160, 303.240],
  ["M9", 249.160, 303.240],
  ["M9", 51.160, 353.240],
  ["M9", 105.160, 353.240],
  ["M9", 153.160, 353.240],
  ["M9", 201.160, 353.240],
  ["M9", 249.160, 353.240],
]
