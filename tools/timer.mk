# Own timing checks: OpenSTA, the timer inside sign-off's openroad sessions, not the tool that
# wrote the views
TIMER_THREADS ?= 4
TIMER = sta -no_init -no_splash -exit -threads $(TIMER_THREADS)

# Flat timing and the reset check's flat session run in laypnr. sta keeps one parasitic network
# for each flat net, so of the three SPEF pieces of a net that crosses a tile boundary (inside
# the launching tile, in the top, inside the receiving tile) it keeps one: a chain net of
# 21.4 fF was timed with 15.0 fF, and with no wire at all when the files were read in the other
# order.
FLAT_TIMER = $(LAYOUT_TOOL) -exit -no_splash -threads $(TIMER_THREADS)

# Flat timing holds the block against its views with each input of a gate timed alone, as the
# views and sign-off's timer take them. Both flat checks also time the inputs together first.
FLAT_SINGLE_INPUTS = tools/single_inputs.tcl
