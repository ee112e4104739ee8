# Verilog netlist of a layout stage, without supply pins and without cells that carry no logic
source flow/common/lib.tcl

load_stage $build/$::env(NETLIST_STAGE).odb
set block [ord::get_db_block]

# Fill, decap, tap, end cap and antenna masters, found by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}

# Ports that the reference leaves out, such as scan outputs once the chains are stitched
set removed {}
if {[info exists ::env(NETLIST_REMOVED_PORTS)]} {
    set removed $::env(NETLIST_REMOVED_PORTS)
}
foreach port $removed {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "netlist: no port $port to remove"
    }
    odb::dbBTerm_destroy $bterm
}

set used 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr used
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
if {[info exists ::env(NETLIST_DEF)]} {
    write_def $::env(NETLIST_DEF)
}
puts "netlist: $::env(NETLIST_STAGE) written without $used fill and tap cells and [llength $removed] ports"
