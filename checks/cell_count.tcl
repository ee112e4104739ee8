# Placed cells of each level by class, from the final DEF and the synthesized netlist

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh checks/cell_count.tcl BUILD_DIR OUT_DIR TOP_LEVELS LEF..."
    exit 2
}
set argv [lassign $argv build out top_levels]
set tile_level scatter_tile
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc read_text {path} {
    if {![file readable $path]} {
        error "cell count: cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Class of every master, from the LEF
set lef_class [dict create]
foreach lef $argv {
    set macro ""
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
            dict set lef_class $macro [regsub -all {\s+} $class " "]
            set macro ""
        }
    }
}
if {![dict size $lef_class]} {
    error "cell count: no MACRO with a CLASS in $argv"
}
set tap_masters [dict keys [dict filter $lef_class value {CORE WELLTAP} {ENDCAP*}]]

# Instances of the synthesized netlist, escaped names without their backslash
proc synth_instances {path} {
    set instances [dict create]
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s+([A-Za-z_]\w*)\s+\\?(\S+)\s+\($} $line -> master name]
            && $master ni {module input output inout wire assign}} {
            dict set instances $name $master
        }
    }
    if {![dict size $instances]} {
        error "cell count: no instances in $path"
    }
    return $instances
}

# Components of a DEF as name, master and whether the flow's repair made them (SOURCE TIMING)
proc def_components {path} {
    set text [read_text $path]
    if {![regexp -indices -lineanchor {^COMPONENTS\s+(\d+)\s*;$} $text header count_at]} {
        error "cell count: $path has no COMPONENTS section"
    }
    set count [string range $text {*}$count_at]
    set end [string first "\nEND COMPONENTS" $text [lindex $header 1]]
    if {$end < 0} {
        error "cell count: $path has no END COMPONENTS"
    }
    set components {}
    foreach statement [split [string range $text [expr {[lindex $header 1] + 1}] $end] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master options]} {
            error "cell count: unparsed component in $path: $statement"
        }
        if {![regexp {\+\s+(PLACED|FIXED|COVER)\s} $options]} {
            error "cell count: $name in $path is not placed"
        }
        lappend components [string map {\\ {}} $name] $master [regexp {\+\s+SOURCE\s+TIMING} $options]
    }
    if {[llength $components] / 3 != $count} {
        error "cell count: $path declares $count components, [expr {[llength $components] / 3}] were read"
    }
    return $components
}

# Master family without the drive strength: sg13g2_nand2_1 gives sg13g2_nand2
proc family {master} {
    return [regsub {_\d+$} $master {}]
}

set buffer_masters {^sg13g2_(buf|inv)_\d+$}
set delay_masters {^sg13g2_(buf|inv)_\d+$|^sg13g2_dlygate4sd\d_\d+$}
set tie_masters {^sg13g2_tie(lo|hi)$}
set sequential_masters {^sg13g2_(s?df|dl|s?lgcp|sighold)}

# Names that the flow gives, each with its class and the masters it may have
set named_rules [list \
    {^clkbuf_}                                                  clock   $buffer_masters \
    {^tile_clock_root\d*$}                                      clock   $buffer_masters \
    {^(rebuffer|hold|fanout|load_slew|max_cap|input|output)\d+$} repair  $delay_masters \
    {^reset_buffer\d+$}                                         repair  $buffer_masters \
    {^remap\d+$}                                                rebuilt {^sg13g2_} \
    {^(register|config)_reset_(leaf|zone|spine_(east|west))_\d+$} trees {^sg13g2_buf_\d+$} \
    {^(register|config)_reset_root\d*$}                         trees   {^sg13g2_buf_\d+$} \
    {^tile_reset_(root_)?(east|west)\d*$}                       trees   {^sg13g2_buf_\d+$} \
    {^scan_enable_port\d*$}                                     trees   {^sg13g2_buf_\d+$} \
    {^scan_lockup_\d+(_\d+)?$}                                  lockup  {^sg13g2_dl[lh]\w*_\d+$}]

set class_order {logic rebuilt repair clock trees lockup tie tap antenna spare fill macro}
set class_label [dict create \
    logic   "Logic from synthesis" \
    rebuilt "Logic rebuilt by repair" \
    repair  "Buffers and inverters of repair" \
    clock   "Clock tree buffers" \
    trees   "Reset and scan enable trees" \
    lockup  "Scan lockup latches" \
    tie     "Tie cells" \
    tap     [expr {[llength $tap_masters] ? "Tap and end cap cells" : "Tap and well cells (none in the kit)"}] \
    antenna "Antenna diodes" \
    spare   "Spare cells with their tie cells" \
    fill    "Fill and decap" \
    macro   "Macros"]

# Class and detail of one component, or an empty class with the reason
proc classify {name master made_by_repair synth} {
    global lef_class tap_masters named_rules buffer_masters delay_masters tie_masters sequential_masters
    if {![dict exists $lef_class $master]} {
        return [list "" "master $master is in no LEF"]
    }
    set class [dict get $lef_class $master]

    # Physical cells by their LEF class
    if {$class eq "CORE SPACER"} {
        if {![string match FILLER_* $name]} {
            return [list "" "fill master $master without a FILLER_ name"]
        }
        return [list fill [family $master]]
    }
    if {$class eq "CORE ANTENNACELL"} {
        if {[string match diode_* $name]} {
            return [list antenna "at tile pins and the cells that tiles drive"]
        }
        if {[string match ANTENNA_* $name]} {
            return [list antenna "by antenna repair"]
        }
        return [list "" "antenna master $master without a diode_ or ANTENNA_ name"]
    }
    if {$master in $tap_masters} {
        return [list tap $master]
    }
    if {$class eq "BLOCK"} {
        if {![dict exists $synth $name] || [dict get $synth $name] ne $master} {
            return [list "" "macro $master not in the synthesized netlist"]
        }
        return [list macro $master]
    }
    if {![string match CORE* $class]} {
        return [list "" "master $master of LEF class $class"]
    }

    # Spare groups: spare_GG_KIND_N is an sg13g2_KIND, and spare_GG_tie_N a tie-low cell
    if {[regexp {^spare_\d+_(\w+)_\d+$} $name -> kind]} {
        if {$kind eq "tie" && [regexp {^sg13g2_tielo$} $master]} {
            return [list spare "tie cells"]
        }
        if {$master ne "sg13g2_$kind"} {
            return [list "" "spare cell of kind $kind with master $master"]
        }
        return [list spare "gates and flip-flops"]
    }

    # Tie cells keep no name of their own: the tie fanout repair names each after its load
    if {[regexp $tie_masters $master]} {
        return [list tie [regsub {^sg13g2_} $master {}]]
    }

    foreach {pattern rule masters} $named_rules {
        if {![regexp $pattern $name]} continue
        if {![regexp $masters $master] || ($rule eq "rebuilt" && [regexp $sequential_masters $master])} {
            return [list "" "$rule name with master $master"]
        }
        if {$rule eq "repair"} {
            regexp {^(\D+)} $name -> kind
            return [list repair [dict get {rebuffer "named rebuffer" hold "named hold" fanout "named fanout or load_slew"
                load_slew "named fanout or load_slew" max_cap "named max_cap" input "port buffers" output "port buffers"
                reset_buffer "reset assertion repair"} $kind]]
        }
        return [list $rule ""]
    }

    # Synthesized logic keeps its name through the scan swap and resizing, and its function
    if {[dict exists $synth $name]} {
        set synth_master [dict get $synth $name]
        set expected [family $synth_master]
        set scan [regsub {^sg13g2_d} $expected sg13g2_sd]
        if {$made_by_repair} {
            return [list "" "synthesized name made by repair, master $master"]
        }
        if {[family $master] eq $expected} {
            return [list logic [expr {$master eq $synth_master ? "" : "other cells resized"}]]
        }
        if {[family $master] eq $scan} {
            set resized [expr {[regsub {^sg13g2_d} $synth_master sg13g2_sd] ne $master}]
            return [list logic [expr {$resized ? "scan flip-flops resized" : "scan flip-flops"}]]
        }
        return [list "" "synthesized as $synth_master, placed as $master"]
    }
    return [list "" "no rule for the name, master $master"]
}

proc count_level {level} {
    global build
    set synth [synth_instances $build/$level/synth.v]
    set counts [dict create]
    set details [dict create]
    set masters [dict create]
    set unclassified {}
    foreach {name master made_by_repair} [def_components $build/$level/final.def] {
        dict incr masters $master
        lassign [classify $name $master $made_by_repair $synth] class detail
        if {$class eq ""} {
            lappend unclassified "$name ($detail)"
            continue
        }
        dict incr counts $class
        if {$detail ne ""} {
            dict incr details "$class $detail"
        }
    }
    if {[llength $unclassified]} {
        fail "$level: [llength $unclassified] cells in no class: [join [lrange $unclassified 0 19] {, }]"
    }
    return [list $counts $details $masters [dict size $synth]]
}

proc get {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

proc thousands {value} {
    return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

proc standard_cells {counts} {
    set total 0
    foreach class {logic rebuilt repair clock trees lockup tie tap antenna spare} {
        incr total [get $counts $class]
    }
    return $total
}

# Table rows: label, then one figure a column; details indented under their class
proc table_rows {columns} {
    global class_order class_label
    set rows {}
    foreach class $class_order {
        set row [list [dict get $class_label $class]]
        foreach column $columns {
            lappend row [get [lindex $column 0] $class]
        }
        lappend rows $row
        set keys {}
        foreach column $columns {
            foreach key [dict keys [lindex $column 1] "$class *"] {
                if {$key ni $keys} {
                    lappend keys $key
                }
            }
        }
        foreach key [lsort $keys] {
            set row [list "  [string range $key [string length $class]+1 end]"]
            foreach column $columns {
                lappend row [get [lindex $column 1] $key]
            }
            lappend rows $row
        }
        if {$class eq "spare"} {
            set row [list "Standard cells"]
            foreach column $columns {
                lappend row [standard_cells [lindex $column 0]]
            }
            lappend rows $row
        }
        if {$class eq "fill"} {
            set row [list "Standard cells with fill"]
            foreach column $columns {
                lappend row [expr {[standard_cells [lindex $column 0]] + [get [lindex $column 0] fill]}]
            }
            lappend rows $row
        }
    }
    return $rows
}

proc format_table {title headers rows} {
    set widths [lmap header $headers { string length $header }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            set text [expr {$index ? [thousands $cell] : $cell}]
            lset widths $index [expr {max([lindex $widths $index], [string length $text])}]
            incr index
        }
    }
    set lines [list $title]
    foreach row [concat [list $headers] $rows] {
        set line [format "%-*s" [lindex $widths 0] [lindex $row 0]]
        foreach cell [lrange $row 1 end] width [lrange $widths 1 end] {
            append line [format "  %*s" $width [expr {[string is integer -strict $cell] ? [thousands $cell] : $cell}]]
        }
        lappend lines [string trimright $line]
    }
    return [join $lines \n]
}

proc scaled {dictionary factor} {
    dict map {key value} $dictionary { expr {$value * $factor} }
}

proc summed {first second} {
    dict for {key value} $second {
        dict incr first $key $value
    }
    return $first
}

# Levels: the tile, then each top level with the tile counted once for each of its instances
proc level_table {level} {
    global build figures report
    if {[catch {count_level $level} result]} {
        fail $result
        return
    }
    set figures($level) $result
    lassign $result counts details masters synth_count
    lappend report [format_table "$level: $build/$level/final.def, $synth_count instances in synth.v" \
        {Class Cells} [table_rows [list [list $counts $details]]]]
}

set report {}
level_table $tile_level
foreach top_level $top_levels {
    level_table $top_level
    if {![info exists figures($tile_level)] || ![info exists figures($top_level)]} continue
    lassign $figures($tile_level) tile_counts tile_details
    lassign $figures($top_level) top_counts top_details top_masters
    set copies [get $top_masters $tile_level]
    if {!$copies} {
        fail "$top_level: no instance of $tile_level"
    }
    set tile_all [scaled $tile_counts $copies]
    set tile_all_details [scaled $tile_details $copies]
    set all_counts [summed $tile_all $top_counts]
    dict set all_counts macro [get $top_counts macro]
    set all_details [summed $tile_all_details $top_details]
    lappend report [format_table "All levels: $top_level with $copies $tile_level instances; macros are the top's" \
        [list Class $tile_level "$tile_level x $copies" $top_level "All levels"] \
        [table_rows [list [list $tile_counts $tile_details] [list $tile_all $tile_all_details] \
            [list $top_counts $top_details] [list $all_counts $all_details]]]]
}

set text [join $report \n\n]
if {[llength $failures]} {
    append text \n\n[join [lmap message $failures { string cat "FAIL  " $message }] \n]
} else {
    append text "\n\nPASS  every placed cell is in a class"
}
puts $text
file mkdir $out
set channel [open $out/cell_count.txt w]
puts $channel $text
close $channel
exit [expr {[llength $failures] > 0}]
