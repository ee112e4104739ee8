# Reset trees of the top's registers, built on the global placement before repair. A reset's
# assertion is timed through the clear arcs, so the clears must fall early in the cycle. Left to
# repair, the fan-out of rst_n became chains 19 buffers deep (3.5 ns to the output strip) and
# cfg_rst_n 17 buffers along its wire to the control channel (2.5 ns). Here each reset's clears
# are split into zones 400 um wide, a strong buffer at each zone's centre drives its clears, and
# a spine along the band carries the reset from the port to the zones, one buffer a zone.
# Repair then buffers each zone's fan-out.

source flow/scene_convolver/query.tcl

set block [ord::get_db_block]
foreach row [$block getRows] {
  set row_h [ord::dbu_to_microns [[$row getSite] getHeight]]
  break
}
set zone_width 800.0
set tree_buffers {}
set tree_nets {}
set band_y [expr {[floorplan_figure band_top] - 2.0 * $row_h}]

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Timing-driven global placement has already buffered the reset nets: the buffers go, and
# their loads come back to the net they hang from
proc unbuffer {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_inverter]} {
        utl::error FLW 21 "The reset net [$net getName] reaches the inverter [$inst getName]."
      }
      if {$cell ne "" && [get_property $cell is_buffer] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm [[lindex [lmap m [[$inst getMaster] getMTerms] { expr {[$m getIoType] eq "OUTPUT" ? $m : [continue]} }] 0] getName]] getNet]
      } elseif {$current ne $net} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {$output ne "NULL" && $output ne $net} {
        odb::dbNet_destroy $output
      }
    }
  }
  return [llength $buffers]
}

# Centre of a list of {pin x y}
proc centre_of {pins} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A buffer at the centre of its loads, marked do-not-touch once the tree is whole
proc tree_buffer {cell loads location name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
    -buffer_name $name -net_name $name]
  lappend ::tree_buffers $buffer
  return $buffer
}

# A net's register clears on a tree of three levels: leaf buffers of eight clears each, zone
# buffers of up to eight leaves each, and a spine along the band with one buffer for each column
# of zones, 400 um wide, on each side of the driver at x0. A zone is a slab of its column, 64
# clears in order of y, and its leaves are cut from it in order of x. The fanout limit of 8
# binds every level. The leaf nets stay open to repair, so that hold can be padded at a single
# clear.
proc reset_tree {net_name x0 name} {
  set net [[ord::get_db_block] findNet $net_name]
  set removed [unbuffer $net]
  set columns [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lassign [iterm_centre $iterm] x y
    dict lappend columns [expr {int($x / $::zone_width)}] [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
  }

  # Leaves and zones in each column, both cut from the column's clears in order of y
  set west {}
  set east {}
  set leaf_count 0
  set zone_count 0
  dict for {column pins} [lsort -stride 2 -integer -index 0 $columns] {
    set pins [lsort -real -index 2 $pins]
    set zones {}
    for {set first 0} {$first < [llength $pins]} {incr first 64} {
      set zone_pins [lsort -real -index 1 [lrange $pins $first [expr {$first + 63}]]]
      set leaves {}
      for {set leaf 0} {$leaf < [llength $zone_pins]} {incr leaf 8} {
        set leaf_pins [lrange $zone_pins $leaf [expr {$leaf + 7}]]
        set buffer [tree_buffer sg13g2_buf_4 [lmap pin $leaf_pins { lindex $pin 0 }] [centre_of $leaf_pins] \
          ${name}_leaf_$leaf_count]
        lappend leaves [list [$buffer getName]/A {*}[centre_of $leaf_pins]]
        incr leaf_count
      }
      set buffer [tree_buffer sg13g2_buf_16 [lmap leaf $leaves { lindex $leaf 0 }] [centre_of $leaves] \
        ${name}_zone_$zone_count]
      lappend ::tree_nets [[$buffer findITerm X] getNet]
      lappend zones [$buffer getName]/A
      incr zone_count
    }
    # A spine buffer drives seven zones and the next spine buffer, so a dense column takes more
    set x [lindex [centre_of $pins] 0]
    for {set first 0} {$first < [llength $zones]} {incr first 7} {
      set part [list [lrange $zones $first [expr {$first + 6}]] $x]
      if {$x < $x0} {
        set west [linsert $west 0 $part]
      } else {
        lappend east $part
      }
    }
  }

  # Spine from the driver outwards: each buffer sits on the band above its column and drives the
  # column's zones and the next buffer out
  set spine 0
  foreach {side branch} [list west $west east $east] {
    set next {}
    foreach column [lreverse $branch] {
      lassign $column zones x
      set buffer [tree_buffer sg13g2_buf_16 [concat $zones $next] [list $x $::band_y] ${name}_spine_${side}_$spine]
      lappend ::tree_nets [[$buffer findITerm X] getNet]
      set next [list [$buffer getName]/A]
      incr spine
    }
  }
  lappend ::tree_nets $net
  puts "reset tree: $net_name, $removed buffers of placement removed, [dict size $columns] columns,\
    $zone_count zones, $leaf_count leaves, $spine spine buffers"
}

# insert_buffer numbers the names it is given
set root [lindex [lmap inst [$block getInsts] { expr {[string match register_reset_root* [$inst getName]] ? $inst : [continue]} }] 0]
lassign [iterm_centre [$root findITerm X]] root_x
reset_tree [[[$root findITerm X] getNet] getName] $root_x register_reset

# cfg_rst_n has no root at its port yet: one in the row under the port
set port_pin [lindex [[$block findBTerm cfg_rst_n] getBPins] 0]
set port_x [ord::dbu_to_microns [[$port_pin getBBox] xMin]]
set port_y [ord::dbu_to_microns [[$port_pin getBBox] yMin]]
set cfg_root [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets cfg_rst_n] \
  -location [list $port_x [expr {$port_y - 3.0 * $row_h}]] -buffer_name config_reset_root -net_name config_reset_root]
reset_tree [[[$cfg_root findITerm X] getNet] getName] $port_x config_reset
set_dont_touch [list $cfg_root]

# The buffers keep their sizes, and the root and spine nets their wiring
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# Spare flip-flops' scan enable
# The spares are made on the port's own net, which otherwise drives only the port buffer, so
# repair left their 131 enables on one wire across the die (3.4 ns of slew once routed). They
# move behind the port buffer, where repair buffers them with the other scan enables.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set spares {}
set others {}
foreach iterm [$port_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spares $iterm
  } else {
    lappend others $iterm
  }
}
if {[llength $others] != 1 || ![string match scan_enable_port* [[[lindex $others 0] getInst] getName]]} {
  error "spares: the scan enable port drives [llength $others] cells besides the spares, not its one buffer"
}
set enable_net [[[[lindex $others 0] getInst] findITerm X] getNet]
foreach iterm $spares {
  $iterm disconnect
  $iterm connect $enable_net
}
puts "spares: [llength $spares] scan enables moved behind the port buffer"
