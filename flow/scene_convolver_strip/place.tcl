# Placement set-up of the strip derivative: the L's, and a buffer of its own for the tiles' clocks
source flow/scene_convolver/place.tcl

# The six tile clock pins hang on one buffer over the middle of the row, so that the tree builder
# delays them together ahead of it and builds a short tree along the band behind it. Each on a
# branch of its own, as in the L, they came at the ends of padded branches up to 3 mm long, and
# the routed wires spread them by 0.2 ns.
set clock_xs {}
foreach tile $tiles {
  set box [[[$block findInst $tile] findITerm clk] getBBox]
  lappend clock_xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set clock_y [ord::dbu_to_microns [$box yMax]]
}
set clock_x [expr {([tcl::mathfunc::min {*}$clock_xs] + [tcl::mathfunc::max {*}$clock_xs]) / 2.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_tile_*/clk] \
  -location [list $clock_x [expr {$clock_y + 20.0}]] -buffer_name tile_clock_root -net_name tile_clock
puts "place: the tiles' clock pins on one buffer at x $clock_x um"
