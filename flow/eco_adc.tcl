# ============================================================================
# eco_adc.tcl : offset-binary ADC samples, metal only, on spare gates
# ============================================================================

set input_db         $::env(BASE_DB)
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl

set_thread_count $route_thread_count
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set change_dir $flow_dir
file mkdir $change_dir/reports

proc fail_adc {message} {
    puts "ADC change: FAIL $message"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [microns [$wire getLength]]
}

# ============================================================================
# Capture registers
# ============================================================================

# Bit 5 of each of the ten samples of a word, on both rails
set sign_bits {}
foreach rail {i q} {
    for {set sample 0} {$sample < 10} {incr sample} {
        set bit [expr {6 * $sample + 5}]
        set inst [$block findInst "u_ingress.u_capture.capture_${rail}\\\[$bit\\\]\$_DFF_P_"]
        if {$inst eq "NULL"} {
            fail_adc "capture register capture_${rail}\[$bit\] not found"
        }
        lappend sign_bits [list capture_${rail}\[$bit\] $inst]
    }
}

# ============================================================================
# Free spare gates
# ============================================================================

# A spare gate is free while every input sits on its group's tie nets.
# Inverters come first, then NAND2 and NOR2 gates with their inputs joined.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp "^$::spare_prefix\[^_\]+_(lo|hi)\$" [$net getName]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Gates of the full groups and of the reserve's groups of inverting gates,
# which stand denser round the capture registers for this change (plan 19.4)
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${spare_prefix}g*" $name] && ![string match "${spare_prefix}r*" $name]} {
        continue
    }
    switch -glob -- [[$inst getMaster] getName] {
        *__inv_2   { set rank 0 }
        *__nand2_2 { set rank 1 }
        *__nor2_2  { set rank 1 }
        default    { continue }
    }
    if {[free_spare $inst]} {
        lappend spares [list $rank $inst]
    }
}

# Nearest pairs first. A NAND2 or NOR2 gate with its inputs joined counts
# 25 um farther than an inverter, so that a group's inverters go first and
# its other inverting gates before a farther group's inverters.
set pairs {}
foreach entry $sign_bits {
    lassign $entry bit register
    lassign [centre $register] rx ry
    foreach spare $spares {
        lassign $spare rank inst
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $rx, $sy - $ry)}]
        lappend pairs [list [expr {$distance + $rank * 25.0 * $dbu}] $distance $bit $register $inst]
    }
}
set chosen [dict create]
set used   [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost distance bit register inst
    if {[dict exists $chosen $bit] || [dict exists $used [$inst getName]]} {
        continue
    }
    dict set chosen $bit [list $register $inst $distance]
    dict set used [$inst getName] 1
}
if {[dict size $chosen] != [llength $sign_bits]} {
    fail_adc "[dict size $chosen] free spare gates for [llength $sign_bits] sign bits"
}

# ============================================================================
# Connections
# ============================================================================

# The spare takes the register's output, and every load but the scan path
# moves to the spare's output. A load behind a buffer that also feeds a
# scan data pin would invert the chain, so it stops the change.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                              [$inst getPlacementStatus]]
}

global_route -start_incremental

set changed_nets [dict create]
set start_wire   [dict create]
set records      {}
foreach entry $sign_bits {
    lassign $entry bit
    lassign [dict get $chosen $bit] register spare distance
    set q_net [[$register findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        fail_adc "$bit drives no net"
    }
    dict set start_wire [$q_net getName] [wire_length $q_net]

    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $spare} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            continue
        }
        set load [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$load getMaster] getName]]} {
            foreach far [[[$load findITerm X] getNet] getITerms] {
                if {[[$far getMTerm] getName] eq "SCD"} {
                    fail_adc "$bit reaches a scan data pin behind buffer [$load getName]"
                }
            }
        }
        lappend loads $iterm
    }
    if {[llength $loads] == 0} {
        fail_adc "$bit has no load besides the scan path"
    }

    # Inputs off the tie. Spare gates and tie nets are dont-touch against
    # repair, which also bars the edit.
    $spare setDoNotTouch 0
    set tie_nets {}
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set tie [$iterm getNet]
        dict set tie_nets [$tie getName] $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $q_net
    }
    dict for {name tie} $tie_nets {
        dict set changed_nets $name $tie
        dict set start_wire $name [wire_length $tie]
    }

    set sign_net [odb::dbNet_create $block eco_adc_[string map {\[ _ \] {}} $bit]]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $sign_net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $sign_net
    }
    $spare setDoNotTouch 1
    dict set changed_nets [$q_net getName] $q_net
    dict set changed_nets [$sign_net getName] $sign_net
    dict set start_wire [$sign_net getName] 0.0
    lappend records [list $bit [$register getName] [$spare getName] [[$spare getMaster] getName] \
                         [microns $distance] [llength $loads] [$q_net getName] [$sign_net getName]]
    puts [format "ADC change: %-15s %-26s %6.1f um, %d loads" $bit [$spare getName] [microns $distance] [llength $loads]]
}

foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ============================================================================
# Route
# ============================================================================

# No diode may be added in the metal layers alone, so the route leaves the
# antenna cure out and the check below must find nothing.
set route_args {}
if {[info exists change_route_args]} {
    set route_args $change_route_args
}
detailed_route \
    -output_drc $change_dir/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    {*}$route_args \
    -verbose 1
set drc_file [open $change_dir/reports/7_eco_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
if {[string trim $drc_text] ne ""} {
    fail_adc "the router left violations, see 7_eco_drc.rpt"
}
if {[check_antennas] != 0} {
    fail_adc "antenna violations after the route"
}
check_placement

# ============================================================================
# Base layers
# ============================================================================

# The same cells in the same places, fill and taps too
set differences {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name]} {
        lappend differences "added $name"
    } elseif {[lrange [dict get $start_cells $name] 0 3] ne [lrange $now 0 3]} {
        lappend differences "moved or resized $name"
    }
}
dict for {name start} $start_cells {
    if {![dict exists $present $name]} {
        lappend differences "removed $name"
    }
}
if {[llength $differences] > 0} {
    fail_adc "the base layers changed: [lrange $differences 0 9]"
}

# ============================================================================
# Report and save
# ============================================================================

set report [open $change_dir/reports/change.txt w]
puts $report "sign bits inverted on spare gates: [llength $records]"
puts $report [format "  %-15s %-40s %-26s %-10s %8s %5s %9s %9s" bit register spare cell distance loads wire_old wire_new]
set added_wire 0.0
foreach record $records {
    lassign $record bit register spare master distance loads q_name sign_name
    set old [expr {[dict get $start_wire $q_name] + [dict get $start_wire $sign_name]}]
    set new [expr {[wire_length [$block findNet $q_name]] + [wire_length [$block findNet $sign_name]]}]
    set added_wire [expr {$added_wire + $new - $old}]
    puts $report [format "  %-15s %-40s %-26s %-10s %8.1f %5d %9.1f %9.1f" $bit $register $spare \
                      [string map {sky130_fd_sc_hd__ {}} $master] $distance $loads $old $new]
}
set tie_old 0.0
set tie_new 0.0
dict for {name net} $changed_nets {
    if {[regexp "^$spare_prefix\[^_\]+_(lo|hi)\$" $name]} {
        set tie_old [expr {$tie_old + [dict get $start_wire $name]}]
        set tie_new [expr {$tie_new + [wire_length $net]}]
    }
}
set added_wire [expr {$added_wire + $tie_new - $tie_old}]
puts $report [format "tie nets: %.1f um before, %.1f um after" $tie_old $tie_new]
puts $report [format "wire added: %.1f um" $added_wire]
puts $report "base layers: no cell added, removed, moved or resized"
puts $report "nets whose pins changed: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
    puts $report "  $name"
}
close $report
puts [exec cat $change_dir/reports/change.txt]

write_db      $change_dir/7_eco.odb
write_def     $change_dir/final.def
write_verilog $change_dir/final.v

# ============================================================================
# Slack of the changed paths
# ============================================================================

# The slow corner on the maximum extraction rules and the fast corner on
# the minimum ones, setup and hold at each, in both modes
set through [lmap record $records {lindex $record 2}]
set paths [open $change_dir/reports/change_paths.txt w]
puts $paths [format "%-5s %-4s %-5s %s" mode corner check "worst slack through the spare gates"]
foreach {rules corner} [list $rc_rules slow $rc_rules_min fast] {
    extract_parasitics -ext_model_file $rules
    write_spef $change_dir/reports/change_$corner.spef
    read_spef $change_dir/reports/change_$corner.spef
    foreach mode $modes {
        set_mode $mode
        foreach check {max min} {
            set worst ""
            foreach spare $through {
                set found [get_pins -quiet $spare/Y]
                if {[llength $found] == 0} {
                    fail_adc "$spare/Y not found by the timer"
                }
                set path [find_timing_paths -path_delay $check -through $found -scene ${mode}_$corner]
                if {[llength $path] == 0} {
                    continue
                }
                set slack [get_property [lindex $path 0] slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set label [expr {$check eq "max" ? "setup" : "hold"}]
            if {$worst eq ""} {
                puts $paths [format "%-5s %-4s %-5s no timed path" $mode $corner $label]
            } else {
                puts $paths [format "%-5s %-4s %-5s %.3f ns" $mode $corner $label $worst]
            }
        }
    }
}
close $paths
puts [exec cat $change_dir/reports/change_paths.txt]
