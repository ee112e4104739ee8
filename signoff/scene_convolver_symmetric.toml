# Scene convolver release 2.1: the symmetric output range as a metal-only change on release 2.0's
# routed top level. The limits are the top's, unchanged. The design is the patched copy of the
# sources that make writes, and the synthesis that equivalence compares with is the patched RTL's.
include = "signoff/scene_convolver.limits.toml"
name = "scene_convolver_symmetric"
design = "$build/eco/symmetric/src/scene_convolver.json"
patience = 3

# cfg_clk is clk divided by two from one source: its edges fall on every second edge of clk
related_clocks = [["clk", "cfg_clk"]]

# Build folder, for a trial run on another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/scene_convolver/eco_symmetric/synth.v"
def = "$build/scene_convolver/eco_symmetric/final.def"
gds = "$build/scene_convolver/eco_symmetric/final.gds"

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

# The change starts from release 2.0's final layout and keeps its base layers: every cell, fill
# included, with its master and place. The netlist is kept too, so that each changed connection
# must be listed: spare inputs leave their tie nets for new ones, two spare buffers drive the
# ports of bit 0 in place of their delay cells, and the first cell of the mark's path takes its
# input from the new OR (specification, section Symmetric output range).
[frozen]
start = "$build/scene_convolver/final.def"
keep = ["base_layers", "netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
    # I: pairs of b[1] to b[8] and their ORs, b[9] | b[10], ~b[0] and ~minimum. The inverters that
    # give the constant 1 (spare_126_inv_2_0, spare_123_inv_2_0) keep their input on the tie and
    # only gain an output net, which the check does not count as a change, so they are not listed.
    "spare_126_inv_2_1",
    "spare_126_nor2_2_0",
    "spare_126_o21ai_1_0",
    "spare_126_nand2_2_0",
    "spare_126_nand2_2_1",
    "spare_126_mux2_2_0",
    "spare_130_inv_2_0",
    "spare_130_inv_2_1",
    "spare_130_nor2_2_0",
    "spare_130_o21ai_1_0",
    "spare_130_nand2_2_0",
    "spare_130_nand2_2_1",
    # Q: the same, and I's term with b[11]
    "spare_128_inv_2_0",
    "spare_128_inv_2_1",
    "spare_128_nor2_2_0",
    "spare_128_o21ai_1_0",
    "spare_128_nand2_2_0",
    "spare_128_nand2_2_1",
    "spare_128_mux2_2_0",
    "spare_123_inv_2_1",
    "spare_123_nor2_2_0",
    "spare_123_o21ai_1_0",
    "spare_123_nand2_2_0",
    "spare_123_mux2_2_0",
    # the new bit 0 of I and of Q, beside the ports
    "spare_125_mux2_2_0",
    "spare_125_o21ai_1_0",
    "spare_125_nor2_2_0",
    "spare_125_inv_2_0",
    "spare_125_nand2_2_0",
    "spare_125_nand2_2_1",
    # the flag's input, on the mark's path to EVENTS
    "spare_127_nand2_2_0",
    "spare_127_mux2_2_0",
    # the ports of bit 0 of I and Q, driven by spare buffers of the nearest groups
    "spare_125_buf_4_0",
    "spare_123_buf_4_0",
    # the two port nets, whose driver is now that buffer (the check names the net; the delay cells
    # output5482 and output5485 that drove them keep their inputs, with their outputs left open)
    "m_axis_tdata[0]",
    "m_axis_tdata[12]",
    # the first inverter of the mark's path, whose input moves to the new OR
    "rebuffer1256",
]
reason = "the spares that the symmetric range uses and the cells whose connections move to them, each group with its reason above"

# Targets of the change: a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
