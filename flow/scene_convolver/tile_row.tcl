# Tile row of the scene convolver top and its strip derivative: the tiles in chain order from
# tile_x0, tile_y0 and tile_pitch, then the channels between them and the chain hops

proc place_fixed {name x y orientation} {
  place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
}

# Tiles west to east along the partial-sum chain, mirrored so that their feed pins face the band
proc place_tile_row {} {
  global tile_count tile_x0 tile_y0 tile_pitch
  set tiles [instances_of scatter_tile]
  if {[llength $tiles] != $tile_count} {
    utl::error FLW 3 "Expected $tile_count scatter_tile instances, found [llength $tiles]."
  }
  set index 0
  foreach tile $tiles {
    place_fixed $tile [expr {$tile_x0 + $index * $tile_pitch}] $tile_y0 MX
    incr index
  }
}

proc keep_tile_channels {} {
  global tile_count tile_x0 tile_pitch tile_w core_margin_y band_y0

  # The top has no cell between two tiles: chain ports abut across the channel
  for {set index 0} {$index < $tile_count - 1} {incr index} {
    set channel_x [expr {$tile_x0 + $index * $tile_pitch + $tile_w}]
    create_blockage -region [list $channel_x $core_margin_y [expr {$channel_x + $tile_pitch - $tile_w}] $band_y0]
  }

  # Nor may any repair buffer those hops: the receiving tile pads its chain inputs for hold
  set hops 0
  foreach net [[ord::get_db_block] getNets] {
    set tile_pins 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "scatter_tile"} {
        incr tile_pins
      }
    }
    if {$tile_pins == 2 && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 1
      incr hops
    }
  }
  puts "floorplan: $hops chain hop nets between neighbouring tiles kept as they are"
}
