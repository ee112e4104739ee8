# Lookups shared by the floorplan, pin and grid scripts of the top and its strip derivative

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Width and height of a master, in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "Master $name is not loaded."
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances of a master, in name order
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Lower-left corner and upper-right corner of a placed instance, in microns
proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# A figure that the floorplan recorded on the block
proc floorplan_figure {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    utl::error FLW 7 "The floorplan recorded no $name."
  }
  return [$property getValue]
}

# Ports of one interface in bit order, buses with their highest bit last
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {$group eq {}} {
      utl::error FLW 5 "No port matches $pattern."
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Centre of an instance pin, or of several, in microns
proc pin_centre {inst_name pattern axis} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 6 "$inst_name has no pin matching $pattern."
  }
  return [ord::dbu_to_microns [expr {round($sum / $count)}]]
}
