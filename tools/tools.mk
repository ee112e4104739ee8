# Tool commands of the flow; the layout scripts and the Makefile name only these variables

# Synthesis: gatesyn runs tools/synth.tcl with the level's settings from the environment
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Floorplan, scan swap, pins, power grid, placement, repair and abstract views: laypnr
# runs the OpenROAD scripts under flow/common
LAYOUT_TOOL := laypnr
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_THREADS)

# laypnr times the inputs of a gate that switch together as one event, which the timers that
# read a view do not, so the top's views are written with each input timed alone
VIEW_SINGLE_INPUTS := tools/single_inputs.tcl

# Pictures: laypnr draws none, so openroad renders the DEF off screen
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
# A heat map needs openroad's graphical mode, off screen as well
IMAGE_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit -threads $(NUM_THREADS)

# Simulator: four-state bench run and scan shift
include tools/sim.mk
