# ============================================================================
# check_clock.tcl : clk_core insertion delay, skew and gating
# ============================================================================

set stage    $::env(STAGE)
set input_db $::env(FLOW_DIR)/$stage.odb
set corners  {slow fast}
set clock_tree_built 1
set free_test_ports  0
source flow/setup.tcl

if {[string match *groute* $stage]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
} elseif {[regexp {_(route|eco)$} $stage]} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $flow_dir/reports/${stage}_clock.spef
    read_spef $flow_dir/reports/${stage}_clock.spef
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Mode and limits
# ============================================================================

# CLOCK_CHECK=report records a missed bound and ends without an error, so
# that the flow can go on. A missing gate, pin or arrival fails in both modes.
set check_mode fail
if {[info exists ::env(CLOCK_CHECK)]} {
    set check_mode $::env(CLOCK_CHECK)
}
if {$check_mode ni {fail report}} {
    error "CLOCK_CHECK is fail or report, not '$check_mode'"
}

# An environment variable named as a limit in capitals replaces it for one run
set overrides {}
foreach name {clock_insertion_limit clock_skew_limit gate_spread_limit gated_share_goal} {
    set key [string toupper $name]
    if {![info exists ::env($key)]} {
        continue
    }
    if {![string is double -strict $::env($key)]} {
        error "$key is not a number: '$::env($key)'"
    }
    set $name $::env($key)
    lappend overrides "$key=$::env($key)"
}

set regional_gates {
    accumulator      u_gate_accumulator.u_cell
    correlator_north u_gate_correlator_north.u_cell
    correlator_south u_gate_correlator_south.u_cell
    sts              u_gate_sts.u_cell
    leading_edge     u_gate_leading_edge.u_cell
    decoder_north    u_gate_decoder_north.u_cell
    decoder_south    u_gate_decoder_south.u_cell
    configuration    u_gate_configuration.u_cell
    report           u_gate_report.u_cell
}

set faults {}

# ============================================================================
# Spare registers
# ============================================================================

# A spare register stays off the tree and the chains until a change uses it:
# CLK, SCD and SCE on its group's low tie net and Q open. SPARE_USED names
# the spare registers that a change has put to work, and these count as
# working registers. They are judged after the leaves of the gates, which
# their clock rule needs.
set spare_used {}
if {[info exists ::env(SPARE_USED)]} {
    set spare_used [regexp -all -inline {\S+} $::env(SPARE_USED)]
}
set known_roots    [dict keys $scan_chains]
set buffer_cells   {__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$}
set inverter_cells {__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$}
set block [ord::get_db_block]

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# Driver of a net behind buffers and inverters: {port NAME INVERTED},
# {cell INSTANCE PIN INVERTED} or {none TEXT INVERTED}
proc net_source {net} {
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return [list none "no net" $inverted]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list none "undriven net [$net getName]" $inverted]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::buffer_cells $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp $::inverter_cells $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list cell $inst [[$driver getMTerm] getName] $inverted]
        }
    }
    return [list none "buffer loop" $inverted]
}

# Loads of a net behind buffers and inverters: {port NAME} or {cell INSTANCE PIN}
proc net_loads {net} {
    set found   {}
    set pending [list $net]
    set seen    {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "A" && [regexp $::buffer_cells $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {$pin eq "A" && [regexp $::inverter_cells $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend found [list cell $inst $pin]
            }
        }
    }
    return $found
}

proc pin_clocks {inst pin} {
    set names {}
    foreach sta_pin [get_pins -quiet [$inst getName]/$pin] {
        foreach clock [get_property $sta_pin clocks] {
            lappend names [get_name $clock]
        }
    }
    return [lsort -unique $names]
}

# Free spare: CLK, SCD and SCE on the group's low tie net, Q open, no clock
proc free_spare_faults {inst} {
    set name [$inst getName]
    if {![regexp "^(${::spare_prefix}g\\d+)_" $name -> group]} {
        return [list "spare register $name belongs to no group"]
    }
    set low [$::block findNet ${group}_lo]
    set tie ""
    if {$low ne "NULL"} {
        foreach iterm [$low getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set tie [$iterm getInst]
            }
        }
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne $::tie_master || ![string match ${group}_* [$tie getName]]} {
        return [list "spare register $name: net ${group}_lo is not driven by its group's tie cell"]
    }
    set broken {}
    set clocks [pin_clocks $inst CLK]
    if {[llength $clocks] > 0} {
        lappend broken "clocked by [join $clocks {, }]"
    }
    foreach pin {CLK SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne $low} {
            lappend broken "$pin on [net_name $net]"
        }
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [llength [net_loads $q_net]] > 0} {
        lappend broken "Q driving [llength [net_loads $q_net]] pins"
    }
    if {[llength $broken] == 0} {
        return {}
    }
    return [list "spare register $name is not in SPARE_USED: [join $broken {, }]"]
}

# Used spare: clocked from a known root, on a chain of its clock's domain
# and SCE from scan_en
proc used_spare_faults {inst} {
    set name   [$inst getName]
    set clocks [pin_clocks $inst CLK]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $::known_roots} {
        return [list "used spare register $name is clocked by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}],\
                      not by one of [join $::known_roots {, }]"]
    }
    set clock [lindex $clocks 0]
    set broken {}

    lassign [net_source [[$inst findITerm SCE] getNet]] kind source inverted
    if {$kind ne "port" || $source ne "scan_en" || $inverted} {
        lappend broken "SCE not from scan_en"
    }

    lassign [net_source [[$inst findITerm SCD] getNet]] kind source pin
    if {$kind eq "cell" && [$source findITerm CLK] eq "NULL"} {
        lappend broken "SCD from [$source getName], no flop"
    } elseif {$kind eq "cell"} {
        set before [pin_clocks $source CLK]
        if {$before ne $clock} {
            lappend broken "SCD from [$source getName] of [expr {[llength $before] ? [join $before {, }] : {no clock}}]"
        }
    } elseif {$kind ne "port" || ![string match scan_in* $source]} {
        lappend broken "SCD from no flop and no scan input"
    }

    set next {}
    foreach load [net_loads [[$inst findITerm Q] getNet]] {
        lassign $load kind load_inst pin
        if {$kind eq "cell" && ($pin eq "SCD" || [string match scan_out_gate_* [$load_inst getName]])} {
            lappend next $load_inst
        }
    }
    if {[llength $next] != 1} {
        lappend broken "Q on [llength $next] scan data pins or scan-out gates"
    } elseif {[[lindex $next 0] findITerm SCD] ne "NULL"} {
        set after [pin_clocks [lindex $next 0] CLK]
        if {$after ne $clock} {
            lappend broken "Q into [[lindex $next 0] getName] of [expr {[llength $after] ? [join $after {, }] : {no clock}}]"
        }
    }
    if {[llength $broken] == 0} {
        return {}
    }
    return [list "used spare register $name on $clock is not fully working: [join $broken {, }]"]
}

set free_spares {}
set used_spares {}
set sound_spares 0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$name in $spare_used} {
        lappend used_spares $name
        continue
    }
    dict set free_spares $name 1
    set found [free_spare_faults $inst]
    if {[llength $found] == 0} {
        incr sound_spares
    }
    lappend faults {*}$found
}
foreach name $spare_used {
    if {$name ni $used_spares} {
        lappend faults "SPARE_USED names $name, which is no spare register of the design"
    }
}

# ============================================================================
# Sinks
# ============================================================================

set flop_count 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if {[dict exists $free_spares [get_full_name [get_property $pin instance]]]} {
        continue
    }
    set name [get_full_name $pin]
    set sink($name)   $pin
    set region($name) ungated
    set is_macro($name) [expr {[get_property [get_property $pin instance] ref_name] in $sram_masters}]
    if {!$is_macro($name)} {
        incr flop_count
    }
}
if {$flop_count == 0} {
    lappend faults "no flop is clocked by clk_core"
}

# A register that lost its clock drops out of the clk_core sinks unseen
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[string match ${spare_prefix}* [get_full_name [get_property $pin instance]]]} {
        continue
    }
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
        if {$unclocked <= 10} {
            lappend faults "no clock reaches [get_full_name $pin]"
        }
    }
}
if {$unclocked > 10} {
    lappend faults "[expr {$unclocked - 10}] more register clock pins without a clock"
}

# Every SRAM clock pin must be a clk_core sink
set macro_pin_count 0
foreach master $sram_masters {
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $macro -filter is_register_clock] {
            incr macro_pin_count
            if {![info exists sink([get_full_name $pin])]} {
                lappend faults "SRAM clock pin [get_full_name $pin] is not on clk_core"
            }
        }
    }
}
if {$macro_pin_count == 0} {
    lappend faults "no SRAM clock pin found"
}

# ============================================================================
# Leaves of the regional gates
# ============================================================================

set present_gates {}
dict for {name gate} $regional_gates {
    set cell [get_cells -quiet $gate]
    if {$cell eq ""} {
        lappend faults "regional gate $gate is missing"
        continue
    }
    if {[get_property $cell ref_name] ne $gate_master} {
        lappend faults "regional gate $gate is a [get_property $cell ref_name], not a $gate_master"
        continue
    }
    set leaves($name) 0
    foreach pin [get_fanout -from [get_pins $gate/GCLK] -flat] {
        set pin_name [get_full_name $pin]
        if {[info exists region($pin_name)]} {
            set region($pin_name) $name
            incr leaves($name)
        }
    }
    if {$leaves($name) == 0} {
        lappend faults "regional gate $gate drives no clk_core sink"
    }
    dict set present_gates $name $gate
}

set gated_flops  0
set gated_macros 0
set leaves(ungated) 0
foreach name [array names region] {
    if {$region($name) eq "ungated"} {
        incr leaves(ungated)
    } elseif {$is_macro($name)} {
        incr gated_macros
    } else {
        incr gated_flops
    }
}
set leaves(all) [array size sink]
set gated_share [expr {$flop_count > 0 ? double($gated_flops) / $flop_count : 0.0}]

# ============================================================================
# Used spare registers
# ============================================================================

# A used spare register must share its leaf with working registers of its
# clock, and on clk_core that leaf must hang from the regional gate of the
# nearest gated register. Spare registers are never taken as neighbours,
# so that two used spares cannot make a private branch together.

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nearest working flop to a spare among register clock pins, by cell
# centre: {PIN_NAME INSTANCE DISTANCE_UM}, or an empty list
proc nearest_register {spare pins} {
    lassign [centre $spare] spare_x spare_y
    set best {}
    set best_distance 1e18
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {[string match ${::spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] in $::sram_masters} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {$distance < $best_distance} {
            set best [list [get_full_name $pin] $inst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list {*}$best [expr {$best_distance / [$::block getDbUnitsPerMicron]}]]
}

# Working registers of a clock whose clock pins are on a net
proc leaf_registers {net clock} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match ${::spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] in $::sram_masters} {
            continue
        }
        set sta_pin [get_pins -quiet [$inst getName]/$pin]
        if {$sta_pin ne "" && [get_property $sta_pin is_register_clock] && $clock in [pin_clocks $inst $pin]} {
            lappend found $inst
        }
    }
    return $found
}

proc gate_name {group} {
    return [expr {[dict exists $::regional_gates $group] ? [dict get $::regional_gates $group] : "no regional gate"}]
}

proc used_spare_leaf_faults {inst clock} {
    set name [$inst getName]
    if {$clock eq "clk_core"} {
        set pins {}
        foreach sink_name [array names ::region] {
            if {$::region($sink_name) ne "ungated" && !$::is_macro($sink_name)} {
                lappend pins $::sink($sink_name)
            }
        }
        set kind "gated register"
    } else {
        set pins [all_registers -clock_pins -clock [get_clocks $clock]]
        set kind "$clock register"
    }
    set nearest [nearest_register $inst $pins]
    if {[llength $nearest] == 0} {
        return [list "used spare register $name on $clock finds no working $kind to join"]
    }
    lassign $nearest neighbour_pin neighbour distance
    set neighbour_text [format "%s (%.1f um)" [$neighbour getName] $distance]

    set found {}
    set leaf [[$inst findITerm CLK] getNet]
    if {[llength [leaf_registers $leaf $clock]] == 0} {
        lappend found "used spare register $name on $clock has CLK on [net_name $leaf], which clocks no working\
                       register, not on a leaf such as [net_name [[$neighbour findITerm CLK] getNet]] of $neighbour_text"
    }
    if {$clock eq "clk_core"} {
        set spare_pin [get_full_name [get_pins $name/CLK]]
        set group [expr {[info exists ::region($spare_pin)] ? $::region($spare_pin) : "ungated"}]
        set expected $::region($neighbour_pin)
        if {$group ne $expected} {
            lappend found "used spare register $name is behind [gate_name $group], not behind\
                           [gate_name $expected] of its nearest gated register $neighbour_text"
        }
    }
    return $found
}

foreach name $used_spares {
    set inst   [$block findInst $name]
    set clocks [pin_clocks $inst CLK]
    lappend faults {*}[used_spare_faults $inst]
    if {[llength $clocks] == 1 && [lindex $clocks 0] in $known_roots} {
        lappend faults {*}[used_spare_leaf_faults $inst [lindex $clocks 0]]
    }
}

# ============================================================================
# Arrivals at both corners
# ============================================================================

# Late arrival of the rising clk_core source edge at a pin in one scene, or
# an empty string where the clock does not reach it. report_arrival is read
# because the arrival properties give the worst of all scenes.
proc late_rise_arrival {pin scene} {
    tee -variable ::arrival_text -quiet [list report_arrival -scene $scene -digits 4 $pin]
    set late ""
    foreach line [split [string trim $::arrival_text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line \
                  -> clock edge rise_early rise_late fall_early fall_late]} {
            error "unparsed arrival at [get_full_name $pin]: '$line'"
        }
        if {$clock ne "clk_core" || $edge ne "^"} {
            continue
        }
        foreach value [list $rise_late $fall_late] {
            if {$value eq "---"} {
                continue
            }
            if {![string is double -strict $value]} {
                error "unparsed arrival at [get_full_name $pin]: '$line'"
            }
            if {$late eq "" || $value > $late} {
                set late $value
            }
        }
    }
    return $late
}

set groups [concat [dict keys $regional_gates] ungated all]
set missing_arrivals 0

foreach corner $corners {
    set origin [late_rise_arrival [get_ports clk_core] func_$corner]
    if {$origin eq ""} {
        lappend faults "no clk_core arrival at its port ($corner)"
        set origin 0.0
    }

    # Trunk
    set early_gate ""
    set late_gate  ""
    dict for {name gate} $present_gates {
        set value [late_rise_arrival [get_pins $gate/CLK] func_$corner]
        if {$value eq ""} {
            lappend faults "no clk_core arrival at $gate/CLK ($corner)"
            continue
        }
        set trunk($corner,$name) [expr {$value - $origin}]
        if {$early_gate eq "" || $trunk($corner,$name) < $trunk($corner,$early_gate)} {
            set early_gate $name
        }
        if {$late_gate eq "" || $trunk($corner,$name) > $trunk($corner,$late_gate)} {
            set late_gate $name
        }
    }
    set gate_early($corner) $early_gate
    set gate_late($corner)  $late_gate

    # Sinks by region
    foreach name [lsort [array names sink]] {
        set value [late_rise_arrival $sink($name) func_$corner]
        if {$value eq ""} {
            incr missing_arrivals
            if {$missing_arrivals <= 20} {
                lappend faults "no clk_core arrival at $name ($corner)"
            }
            continue
        }
        set delay [expr {$value - $origin}]
        foreach group [list $region($name) all] {
            set key $corner,$group
            if {![info exists low($key)] || $delay < $low($key)} {
                set low($key)      $delay
                set low_pin($key)  $name
            }
            if {![info exists high($key)] || $delay > $high($key)} {
                set high($key)     $delay
                set high_pin($key) $name
            }
        }
    }
}
if {$missing_arrivals > 20} {
    lappend faults "[expr {$missing_arrivals - 20}] more sink pins without an arrival"
}

# ============================================================================
# Bounds
# ============================================================================

proc in_ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

set checks {}
foreach corner $corners {
    if {[info exists high($corner,all)]} {
        set insertion $high($corner,all)
        set skew      [expr {$high($corner,all) - $low($corner,all)}]
        lappend checks [list insertion $corner [in_ns $insertion] [in_ns $clock_insertion_limit] \
                            [expr {$insertion <= $clock_insertion_limit}]]
        lappend checks [list skew $corner [in_ns $skew] [in_ns $clock_skew_limit] \
                            [expr {$skew <= $clock_skew_limit}]]
    }
    if {$gate_early($corner) ne ""} {
        set spread($corner) [expr {$trunk($corner,$gate_late($corner)) - $trunk($corner,$gate_early($corner))}]
        lappend checks [list "gate spread" $corner [in_ns $spread($corner)] [in_ns $gate_spread_limit] \
                            [expr {$spread($corner) <= $gate_spread_limit}]]
    }
}
lappend checks [list "gated share" both [format "%.1f %%" [expr {100.0 * $gated_share}]] \
                    [format "%.1f %%" [expr {100.0 * $gated_share_goal}]] \
                    [expr {$gated_share >= $gated_share_goal}]]

# A missed bound whose key (clock/insertion, clock/skew, clock/gate_spread or
# clock/gated_share) stands in the pending list is reported as listed
set listed {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match clock/* $key]} {
            lappend listed $key
        }
    }
    close $channel
}

set misses 0
set known  0
set results {}
foreach check $checks {
    set key clock/[string map {{ } _} [lindex $check 0]]
    if {[lindex $check 4]} {
        lappend results met
    } elseif {$key in $listed} {
        lappend results LISTED
        incr known
    } else {
        lappend results MISSED
        incr misses
    }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "clk_core clock check of $stage"
lappend lines ""
lappend lines [format "%-14s %s" Database [file normalize $input_db]]
lappend lines [format "%-14s %s" Written [clock format [file mtime $input_db] -format "%Y-%m-%d %H:%M UTC" -gmt 1]]
lappend lines [format "%-14s %s" Checked [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]]
lappend lines [format "%-14s %s" Mode $check_mode]
if {[llength $overrides] > 0} {
    lappend lines [format "%-14s %s" Overrides [join $overrides ", "]]
}
lappend lines ""
lappend lines "Times are late arrivals of the rising clk_core edge from its port, in ns,"
lappend lines "derates included. Skew is the largest less the smallest arrival in a group."

foreach corner $corners {
    set library [file rootname [file tail [set ${corner}_lib]]]
    lappend lines ""
    lappend lines "Corner $corner ($library)"
    lappend lines ""
    lappend lines [format "%-17s %-31s %7s %6s %7s %7s %7s" Region Gate Trunk Sinks Min Max Skew]
    foreach group $groups {
        set key $corner,$group
        set gate  [expr {[dict exists $regional_gates $group] ? [dict get $regional_gates $group] : "-"}]
        set value [expr {[info exists trunk($key)] ? $trunk($key) : ""}]
        set count [expr {[info exists leaves($group)] ? $leaves($group) : 0}]
        if {[info exists high($key)]} {
            lappend lines [format "%-17s %-31s %7s %6d %7s %7s %7s" $group $gate [in_ns $value] $count \
                               [in_ns $low($key)] [in_ns $high($key)] [in_ns [expr {$high($key) - $low($key)}]]]
        } else {
            lappend lines [format "%-17s %-31s %7s %6d %7s %7s %7s" $group $gate [in_ns $value] $count - - -]
        }
    }
    lappend lines ""
    if {[info exists high($corner,all)]} {
        lappend lines [format "%-14s %s %s" "Earliest sink" [in_ns $low($corner,all)] $low_pin($corner,all)]
        lappend lines [format "%-14s %s %s" "Latest sink" [in_ns $high($corner,all)] $high_pin($corner,all)]
    }
    if {$gate_early($corner) ne ""} {
        lappend lines [format "%-14s %s %s" "Earliest gate" [in_ns $trunk($corner,$gate_early($corner))] \
                           [dict get $regional_gates $gate_early($corner)]]
        lappend lines [format "%-14s %s %s" "Latest gate" [in_ns $trunk($corner,$gate_late($corner))] \
                           [dict get $regional_gates $gate_late($corner)]]
    }
}

lappend lines ""
lappend lines "Gated flops: $gated_flops of $flop_count clk_core flops."
lappend lines "SRAM clock pins: $macro_pin_count, of which $gated_macros behind a regional gate."
lappend lines "Spare registers: $sound_spares free of [dict size $free_spares], counted apart from the sinks. A spare"
lappend lines "register stays off the tree and the chains until a change uses it, with CLK, SCD"
lappend lines "and SCE on its group's tie net and Q open."
lappend lines "Used spare registers (SPARE_USED): [expr {[llength $used_spares] ? [join $used_spares] : {none}}]."
lappend lines "A used spare register must join a leaf of working registers of its clock, on"
lappend lines "clk_core one behind the regional gate of its nearest gated register, so that it"
lappend lines "keeps the insertion and skew of its neighbours and stays in their gate's enable."
lappend lines ""
lappend lines [format "%-12s %-7s %9s %9s  %s" Check Corner Value Limit Result]
foreach check $checks result $results {
    lassign $check label corner value limit met
    lappend lines [format "%-12s %-7s %9s %9s  %s" $label $corner $value $limit $result]
}
lappend lines ""
foreach fault $faults {
    lappend lines "FAULT $fault"
}
if {[llength $faults] > 0} {
    lappend lines "Result: failed with faults ([llength $faults]); the figures may be incomplete"
} elseif {$misses + $known > 0} {
    lappend lines "Result: [expr {$misses + $known}] of [llength $checks] bounds missed, $known of them listed as open"
} else {
    lappend lines "Result: all [llength $checks] bounds met"
}

set report_file $flow_dir/reports/${stage}_clock.txt
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults] > 0} {
    error "clock check of $stage failed with faults ([llength $faults]), see $report_file"
}
if {$misses > 0 && $check_mode eq "fail"} {
    error "clock check of $stage missed $misses of [llength $checks] bounds, see $report_file"
}
