# Scatter tile: hardened once, placed six times under scene_convolver
include = "signoff/scatter_tile.limits.toml"
design = "designs/scatter_tile.json"

# Build folder, for a trial run on another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/scatter_tile/synth.v"
def = "$build/scatter_tile/final.def"
gds = "$build/scatter_tile/final.gds"

# The SRAMs of the top, which the top-level bench around the tile simulates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/scatter_tile_func.sdc"]

# The 150 MHz grade: the functional constraints at a period of 6.666 ns
[[mode]]
name = "func_150"
sdc = ["constraints/scatter_tile_func.sdc"]
vars = { clk_period_ns = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/scatter_tile_shift.sdc"]

# Port budgets: specification, section Timing budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "psum_in_*"
input_ns = [-0.51, 1.61]

[[timing.port]]
name = "pchain_in_*"
input_ns = [-0.51, 1.61]

# A chain output leaves 1.0 ns and the setup uncertainty of each period to the launching tile
[[timing.port]]
name = "psum_out_*"
modes = ["func_150"]
output_ns = [-0.10, 5.466]

[[timing.port]]
name = "pchain_out_*"
modes = ["func_150"]
output_ns = [-0.10, 5.466]

[[timing.port]]
name = "psum_out_*"
output_ns = [-0.10, 5.942]

[[timing.port]]
name = "pchain_out_*"
output_ns = [-0.10, 5.942]

[[timing.port]]
name = "feed_*"
input_ns = [-0.51, 3.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

# The scan hop between tiles has half a period: it leaves a lockup latch that opens on the
# falling edge (specification, Timing budgets, scan hop)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [2.961, 5.181]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.10, 2.371]

[[timing.port]]
name = "scan_in*"
modes = ["func_150"]
input_ns = [2.723, 4.943]

[[timing.port]]
name = "scan_out*"
modes = ["func_150"]
output_ns = [-0.10, 2.133]

# Shift at 40 ns: the scan ports get a quarter of the period outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch at the end of each scan chain gives the hop to the next tile half a cycle of hold margin in shift (specification, Clock gating and scan)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Release 6.0: power at full load in the 150 MHz grade, release 5.0's 21.56 mW scaled by 150/140
# with 5% for the repair (specification, Power). Release 4.0's goal of 23.1 mW at 140 MHz is held by
# make power.
[[goal]]
figure = "power_mw"
max = 24.2

# Release 6.0: timing in every mode, setup at slow and hold at slow and fast, with OCV and
# uncertainty. Recovery, removal and the port budgets are judged by the timing checks themselves.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_150_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_150_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_150_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0

[power]
mode = "func_150"
workload = "test=workload +period_ns=6.666"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
