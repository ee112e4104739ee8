# Scene convolver release 1.1: the SATURATED flag of EVENTS as a change on release 1.0's routed top
# level. The limits are the top's, unchanged. The design is the patched copy of the sources that
# make writes, and the synthesis that equivalence compares with is the patched RTL's.
include = "signoff/scene_convolver.limits.toml"
name = "scene_convolver_saturation"
design = "$build/eco/saturation/src/scene_convolver.json"
patience = 3

# cfg_clk is clk divided by two from one source: its edges fall on every second edge of clk
related_clocks = [["clk", "cfg_clk"]]

# Build folder, for a trial run on another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/scene_convolver/eco_saturation/synth.v"
def = "$build/scene_convolver/eco_saturation/final.def"
gds = "$build/scene_convolver/eco_saturation/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scene_convolver_func.sdc"]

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The change starts from release 1.0's final layout. The nets that it adds or whose pins it moves
# are routed again on Metal1 to Metal5, so only the top metal layers stay as they were. The base
# layers are not kept, since the saturation mark adds four cells. The cells,
# their connections, the pins, outline and clock tree stay, apart from the entries below. The
# check names no tie net and no fill cell as a change, so the tie nets that the spare inputs leave
# and the seven fill cells under the new cells are not listed (run record of the change).
[frozen]
start = "$build/scene_convolver/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = [
    # the saturation mark's register and gates, new cells beside the output stage: made from spare
    # group 8, 600 um away, the mark missed setup in four attempts (run record of the change)
    "u_output.saturated$_DFF_PN0_",
    "eco_saturation_low",
    "eco_saturation_high",
    "eco_saturation_mark",
    # the output stage's flip-flop whose scan input now comes from the mark's register, which
    # joins that chain
    "u_output.even_i[9]$_DFF_PN0_",
    # buffers that carry the mark along the band and up the arm
    "spare_08_buf_4_0",
    "spare_06_buf_4_0",
    "spare_04_buf_4_0",
    "spare_02_buf_4_0",
    "spare_12_buf_4_0",
    # the flag's register and its set and clear
    "spare_15_sdfrbpq_1_0",
    "spare_15_nand2_2_0",
    "spare_15_nand2_2_1",
    "spare_15_mux2_2_0",
    "spare_15_inv_2_0",
    "spare_15_inv_2_1",
    # the flag onto the control port's read data
    "spare_14_nand2_2_0",
    "spare_14_nand2_2_1",
    "spare_14_nor2_2_0",
    "spare_14_mux2_2_0",
    # the read data register of bit 4, whose D pin moves to that mux
    "u_control.u_port.read_data[4]$_DFFE_PN0P_",
]
reason = "the cells that the SATURATED change uses or adds, each group with its reason above"

# Targets of the change: a metal-only change adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
