# ============================================================================
# views_ports.tcl : port conditions and port timing for the model check
# ============================================================================

# Driver and load of the specification's port limits
set port_driver sky130_fd_sc_hd__buf_4
set port_load   0.010

proc set_port_conditions {} {
    set_driving_cell -lib_cell $::port_driver -pin X [all_inputs]
    set_load $::port_load [all_outputs]
}

# Worst slack of the paths that start at an input or end at an output, in
# the scenes given or in all, and whether a set_max_delay bound ends them
# in place of a check against a clock
proc port_slack {port path_delay scenes} {
    set options [list -path_delay $path_delay -group_path_count 1]
    if {[llength $scenes]} {
        lappend options -scenes $scenes
    }
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port {*}$options]
    } else {
        set ends [find_timing_paths -to $port {*}$options]
    }
    if {![llength $ends]} {
        return {- -}
    }
    set kind clocked
    foreach end $ends {
        if {[$end is_path_delay]} {
            set kind bound
        }
    }
    return [list [format %.4f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]] $kind]
}

# One line a port: direction, kind of the late paths (clocked, bound by a
# set_max_delay, or '-' where none is timed), setup slack and hold slack.
# Clock ports and supplies are left out.
proc write_port_timing {path {scenes {}}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set channel [open $path w]
    puts $channel [format "%-20s %-9s %-8s %10s %10s" port direction kind setup hold]
    foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$port in $clock_ports || $direction ni {input output}} {
            continue
        }
        lassign [port_slack $object max $scenes] setup kind
        lassign [port_slack $object min $scenes] hold
        puts $channel [format "%-20s %-9s %-8s %10s %10s" $port $direction $kind $setup $hold]
    }
    close $channel
}

# Earliest and latest arrival of each clock's rising edge at the registers
# and macros of the flat block, one line a clock
proc write_clock_latency {path scenes} {
    set channel [open $path w]
    puts $channel [format "%-10s %10s %10s" clock early late]
    foreach clock [all_clocks] {
        with_output_to_variable text {
            report_clock_latency -clocks $clock -scenes $scenes -include_internal_latency -digits 4
        }
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
            error "no rising latency of [get_name $clock] in:\n$text"
        }
        puts $channel [format "%-10s %10s %10s" [get_name $clock] $early $late]
    }
    close $channel
}

# Arrival and slew of each clock's rising edge at the clock pin of the model
# instance, one line a clock. The model's clock tree tables add the rest.
proc write_clock_pins {path instance} {
    set channel [open $path w]
    puts $channel [format "%-10s %10s %10s %10s %10s" clock early late early_slew late_slew]
    foreach clock [all_clocks] {
        set pin [get_pins $instance/[get_full_name [lindex [get_property $clock sources] 0]]]
        set values [lmap property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
            format %.4f [get_property $pin $property]
        }]
        puts $channel [format "%-10s %10s %10s %10s %10s" [get_name $clock] {*}$values]
    }
    close $channel
}
