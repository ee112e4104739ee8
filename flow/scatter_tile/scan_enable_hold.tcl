# Scan enable hold, repaired on the routed layout
# The layout is timed in the functional mode, where scan_en is held low, so its paths to the
# flip-flops' scan enables are timed only in shift. There the tap line's entries are clocked
# behind their own gates, later than the register that sets the budgets, and scan_en reaches some
# of them straight from its pin. Here those paths get the shift mode's hold budget for the repair
# alone; hold does not depend on the period.

set scan_enable_hold_margin 0.02

proc scan_enable_timed {timed} {
    set port [get_ports $::scan_enable_port]
    if {$timed} {
        unset_case_analysis $port
        set_input_delay {*}$::outside -min 0.0 $port
        set_input_delay {*}$::outside -max 0.0 $port
    } else {
        set_case_analysis 0 $port
    }
}

proc scan_enable_failures {} {
    set ends [find_timing_paths -from [get_ports $::scan_enable_port] -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $::scan_enable_hold_margin]
    if {[llength $ends]} {
        set worst [get_property [lindex $ends 0] slack]
        puts [format "eco: %d scan enable pins under %.2f ns of hold, worst %.3f ns at %s" [llength $ends] \
            $::scan_enable_hold_margin $worst [get_full_name [get_property [lindex $ends 0] endpoint]]]
    }
    return [llength $ends]
}

proc eco_level_failures {} {
    scan_enable_timed 1
    set count [scan_enable_failures]
    scan_enable_timed 0
    puts "eco: $count scan enable pins under $::scan_enable_hold_margin ns of hold"
    return $count
}

proc eco_level_repair {} {
    scan_enable_timed 1
    repair_timing -hold -hold_margin $::scan_enable_hold_margin
    scan_enable_failures
    scan_enable_timed 0
}
