# ============================================================================
# power_split.tcl : workload power by instance, with register clock pins
# ============================================================================

source flow/config.tcl

set database $::env(POWER_DB)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set out_dir  $::env(POWER_OUT)
file mkdir $out_dir

set_thread_count $thread_count

# Typical corner, as the workload's power is judged
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
    read_liberty $pdk_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $pdk_ref/sky130_sram_macros/lef/$master.lef
    }
    read_def $database
} else {
    read_db $database
}
read_sdc constraints/func.sdc

# A placed design has no wires yet, so its nets are estimated from the
# placement
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The activity file holds the transition density (per second) and duty of
# every pin and port from the workload's gate-level run. Only its table is
# read here, and each entry is set by pin.
set_cmd_units -time ns
namespace eval ::so {}
set channel [open $activity]
while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $channel
proc pin_key {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set key [pin_key $pin]
    if {[info exists ::so::activity($key)]} {
        lassign $::so::activity($key) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set key [pin_key $port]
    if {[info exists ::so::activity($key)]} {
        lassign $::so::activity($key) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "ANNOTATED_PINS $annotated"

# ============================================================================
# Every instance
# ============================================================================

set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tx_um\ty_um"
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set registers {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    set total [expr {$total + [lindex $power 3]}]
    set db_inst [$block findInst [get_full_name $inst]]
    set box [$db_inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $table [join [list [get_full_name $inst] $cell {*}$power [format %.1f $x] [format %.1f $y]] \t]
    if {[regexp {__(s?e?df|dl[xr])} $cell]} {
        lappend registers $inst
    }
}
close $table
puts [format "TOTAL_MW %.3f" [expr {$total * 1e3}]]

# ============================================================================
# Register clock pins
# ============================================================================

# With every other pin of the register held still, what remains of its
# internal power is the energy of its clock pin
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set key [pin_key $pin]
        set duty 0.5
        if {[info exists ::so::activity($key)]} {
            set duty [lindex $::so::activity($key) 1]
        }
        set_power_activity -pins $pin -density 0.0 -duty $duty
    }
}
set table [open $out_dir/register_clock_pins.tsv w]
puts $table "instance\tcell\tclock_pin_w"
foreach inst $registers {
    set power [sta::instance_power $inst $scene]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] [lindex $power 0]] \t]
}
close $table
puts "REGISTERS [llength $registers]"

# ============================================================================
# Clock network
# ============================================================================

# Walk each clock from its port through muxes, gates and tree cells to the
# clock pins. A cell takes the domain of the regional gate or root above it.
set outputs {X Y GCLK}
set network [open $out_dir/clock_network.tsv w]
puts $network "instance\tcell\trole\tdomain"
set sinks [open $out_dir/clock_sinks.tsv w]
puts $sinks "instance\tcell\tpin\tdomain\tdriver"
set seen {}
foreach {port role} {clk_core trunk clk_adc tree clk_mac tree clk_scan tree} {
    set queue [list [list [[$block findBTerm $port] getNet] $port $role $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net domain role driver
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set name   [$inst getName]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set passes [expr {[regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|mux2|sdlclkp|dlclkp)} $master]
                              && $pin ni {S GATE SCE}}]
            if {!$passes} {
                puts $sinks [join [list $name $master $pin $domain $driver] \t]
                continue
            }
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set next_domain $domain
            set next_role   $role
            if {[regexp {^u_gate_} $name]} {
                set next_domain $name
                set cell_role gate
                set next_role tree
            } elseif {[regexp {sdlclkp|dlclkp} $master]} {
                set cell_role leaf_gate
            } elseif {[regexp {_(ungated|sram)_root[0-9]*$} $name -> kind]} {
                set next_domain $kind
                set cell_role root
                set next_role tree
            } elseif {[regexp {__mux2} $master]} {
                set cell_role mux
            } else {
                set cell_role $role
            }
            puts $network [join [list $name $master $cell_role $domain] \t]
            foreach out_term [$inst getITerms] {
                if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
                    lappend queue [list [$out_term getNet] $next_domain $next_role $name]
                }
            }
        }
    }
}
close $network
close $sinks
puts "CLOCK_CELLS [dict size $seen]"
