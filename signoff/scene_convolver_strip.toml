# Scene convolver, strip derivative: the same top level and tile, with 64-word scene tables, in a
# rectangle for a slot along a chip's south edge
include = "signoff/scene_convolver_strip.limits.toml"
design = "designs/scene_convolver_strip.json"
patience = 3

# cfg_clk is clk divided by two from one source: its edges fall on every second edge of clk
related_clocks = [["clk", "cfg_clk"]]

# Build folder, for a trial run on another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/scene_convolver_strip/synth.v"
def = "$build/scene_convolver_strip/final.def"
gds = "$build/scene_convolver_strip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scene_convolver_func.sdc"]

# The 150 MHz grade: the functional constraints at a clk period of 6.666 ns
[[mode]]
name = "func_150"
sdc = ["constraints/scene_convolver_func.sdc"]
vars = { clk_period_ns = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/scene_convolver_shift.sdc"]

[[macro]]
name = "scatter_tile"
lef = "$build/scatter_tile/views/scatter_tile.lef"
gds = "$build/scatter_tile/final.gds"
lib = { slow = "$build/scatter_tile/views/scatter_tile_slow.lib", typical = "$build/scatter_tile/views/scatter_tile_typical.lib", fast = "$build/scatter_tile/views/scatter_tile_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets beyond the locked ones: specification, section Timing budgets
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 1.0]

# In the functional mode the scan ports keep the sample ports' budgets; scan_out leaves through
# a lockup latch that opens on the falling edge
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_150"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_150"]
output_ns = [0.0, 2.0]

# Shift at 40 ns: the functional ports keep their budgets, the scan ports get a quarter period
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Tile 0's scan inputs come from the top's own segments once those are stitched; with scan_en
# held they reach nothing in the tile
[[inserted]]
hold = { scan_en = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latches at each clock change of a scan chain and before each hardened tile (specification, Clock gating and scan)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the control port decodes word addresses and ignores address bits 1:0 (interface, Registers)"

# Power at full load in the 150 MHz grade: the L's goal (specification, Strip derivative). The L's
# goal of 170.3 mW at 140 MHz is held by make power.
[[goal]]
figure = "power_mw"
max = 183.5

# Timing in every mode, setup at slow and hold at slow and fast, with OCV and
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

# Outline derived from the tile row, band and SRAM stack with 64-word tables, 4,925.76 x 888.30 um
# (specification, Strip derivative)
[[goal]]
figure = "die_area_um2"
max = 4376000

[power]
mode = "func_150"
workload = "test=workload +period_ns=6.666"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
