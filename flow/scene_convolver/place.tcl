# Placement set-up of the scene convolver top: transport regions over the band and the reset fan-out
source flow/scene_convolver/query.tcl

set block [ord::get_db_block]
set core_margin [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach row [$block getRows] {
  set site [$row getSite]
  break
}
set row_h [ord::dbu_to_microns [$site getHeight]]
set site_w [ord::dbu_to_microns [$site getWidth]]
set band_top [floorplan_figure band_top]

# The register that drives a net, through buffers and inverters; empty at a port or a logic gate
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# Tile t's feed passes t + 1 transport registers, one a cycle. Walking back from the tile's feed
# pins, the register k steps back belongs over tile t - k, so that every hop spans one tile pitch,
# and the last one sits right above the tile's feed pins. A token register that is the last for
# one tile and an inner stage for the next stays with its own tile.
set tiles [instances_of scatter_tile]
set stages [dict create]
set feed_span [dict create]
set index 0
foreach tile $tiles {
  foreach iterm [[$block findInst $tile] getITerms] {
    if {![string match feed_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    dict lappend feed_span $index [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    set register [driving_register [$iterm getNet]]
    for {set pitch $index} {$pitch >= 0 && $register ne ""} {incr pitch -1} {
      set name [$register getName]
      if {$pitch == $index} {
        dict set stages $name feed_$pitch
      } elseif {![dict exists $stages $name]} {
        dict set stages $name transport_$pitch
      }
      set register [driving_register [[$register findITerm D] getNet]]
    }
    if {$pitch >= 0} {
      utl::error FLW 8 "$tile/[[$iterm getMTerm] getName] passes [expr {$index - $pitch}] transport registers, not [expr {$index + 1}]."
    }
  }
  incr index
}

# Regions over the band's lower half: the whole tile width
# for inner stages, and the span of the feed pins with 20 um either side for the last stage
proc band_region {name x1 x2 y1 y2} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  return [odb::dbGroup_create $region $name]
}
set index 0
foreach tile $tiles {
  lassign [instance_box $tile] x1 y1 x2 y2
  set region_top [expr {($y2 + $band_top) / 2.0}]
  set group(transport_$index) [band_region transport_$index $x1 $x2 $y2 $region_top]
  set pins [lsort -real [dict get $feed_span $index]]
  set group(feed_$index) [band_region feed_$index [expr {[lindex $pins 0] - 20.0}] \
    [expr {[lindex $pins end] + 20.0}] $y2 $region_top]
  incr index
}
dict for {name region} $stages {
  $group($region) addInst [$block findInst $name]
}
puts "place: [dict size $stages] transport registers in [array size group] regions over the band"

# The tiles' reset pins hang on a spine of their own along the top of the band: a root at the port
# for each side, then a buffer over each tile that drives that tile's pin and the next buffer out.
# With the port's first budget of 3.0 ns the tiles' recovery left 1.0 ns for up to 1.5 mm, and in
# one tree with the register clears repair strung the far tiles 17 buffers deep (-1.07 ns).
set spine_y [expr {$band_top - 5.0}]
set port_pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set port_x [ord::dbu_to_microns [[$port_pin getBBox] xMin]]
proc reset_pin_x {tile} {
  set box [[[[ord::get_db_block] findInst $tile] findITerm rst_n] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set west {}
set east {}
foreach tile $tiles {
  if {[reset_pin_x $tile] < $port_x} {
    set west [linsert $west 0 $tile]
  } else {
    lappend east $tile
  }
}
set spine {}
set roots {}
foreach {side branch} [list west $west east $east] {
  set loads [lmap tile $branch { string cat $tile /rst_n }]
  lappend roots [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $loads] \
    -buffer_name tile_reset_root_$side -net_name tile_reset_root_$side]
  set index 0
  foreach tile $branch {
    set loads [lmap far [lrange $branch $index end] { string cat $far /rst_n }]
    lappend spine [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $loads] \
      -location [list [reset_pin_x $tile] $spine_y] -buffer_name tile_reset_$side -net_name tile_reset_$side]
    incr index
  }
}
set_dont_touch $spine

# The register clears get a root of their own, whose tree is built after global placement
set clears {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {![string match tile_reset_root_* [[$iterm getInst] getName]]} {
    lappend clears [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
lappend roots [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $clears] \
  -buffer_name register_reset_root -net_name register_reset_root]

# The three roots stand fixed in the row under the port, which drives them with no buffer between
set row_y [expr {$core_margin + floor(($spine_y - $core_margin) / $row_h) * $row_h}]
foreach row [$block getRows] {
  if {abs([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $row_y) < 0.001} {
    set orientation [$row getOrient]
  }
}
set x [expr {round(($port_x - 40.0) / $site_w) * $site_w}]
foreach root $roots {
  place_inst -name [$root getName] -location [list $x $row_y] -orientation $orientation -status FIRM
  set x [expr {$x + [ord::dbu_to_microns [[$root getMaster] getWidth]] + 10.0 * $site_w}]
}
set_dont_touch [concat $roots [[$block findBTerm rst_n] getNet]]
puts "place: reset from the port to 3 roots, the tiles' pins on a spine of [llength $spine] buffers,\
  [llength $clears] register clears on a tree of their own"

# The scan enable is held by case analysis in both modes, so port buffering leaves it out:
# the port drives one buffer, and repair builds the tree behind it
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets scan_en] -buffer_name scan_enable_port \
  -net_name scan_enable
