# ============================================================================
# eco_change.tcl : write-only STS key on the routed base database
# ============================================================================

set input_db         $::env(RELEASE_DB)
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl

set_thread_count $route_thread_count
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set change_dir $flow_dir
file mkdir $change_dir/reports

proc fail_change {message} {
    puts "ECO change: FAIL $message"
    exit 1
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail_change "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    fail_change "[$inst getName] drives no net"
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Driver of a net behind buffers and inverters, and the number of
# inversions on the way
proc net_root {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return [list $driver $inversions]
        }
        if {![is_buffer $driver]} {
            incr inversions
        }
        set net [pin_net $driver A]
    }
}

# Logic pins that a net reaches through buffers, and through inverters too
# if asked, scan data pins and the router's antenna diodes left out
proc logic_loads {net {through_inverters 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *__diode_* [[$inst getMaster] getName]]} {
            continue
        }
        set pin  [[$iterm getMTerm] getName]
        if {[is_buffer $inst] || ($through_inverters && [is_repeater $inst])} {
            lappend loads {*}[logic_loads [output_net $inst] $through_inverters]
        } elseif {$pin ni {SCD SCE}} {
            lappend loads [list $inst $pin]
        }
    }
    return $loads
}

# Input pairs of an AND term. An o2bb2ai's A1_N and A2_N are ANDed as they
# are, since the gate inverts their NAND, so a low on either ends the term.
set partner_pins [dict create A1 A2 A2 A1 B1 B2 B2 B1 C1 C2 C2 C1 A1_N A2_N A2_N A1_N]

# The other input of the AND term that a pin belongs to
proc term_partner {gate pin} {
    if {[string match *_N $pin] && ![string match *__o2bb2ai_* [[$gate getMaster] getName]]} {
        fail_change "[$gate getName]/$pin ([[$gate getMaster] getName]) is no AND-term input"
    }
    if {![dict exists $::partner_pins $pin]} {
        fail_change "[$gate getName]/$pin ([[$gate getMaster] getName]) is no AND-term input"
    }
    return [dict get $::partner_pins $pin]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Key terms of the read mux
# ============================================================================

# Synthesis folds the register read mux into the parser's response register
# as AND-OR terms. Bits 1 to 31 of STS_KEY0 to STS_KEY3 (staging 0x18 to
# 0x1B) pair with a select of their own register, and each of the four
# selects comes from one AND gate (or a NAND gate and an inverter, where
# placement repair rebuilt it). Bit 0 of each register pair is first
# muxed by address bit 0, and the mux then pairs with the pair's select.
# Tying those selects low takes the key out of every read and leaves its
# path to the STS generator as it is. The key bits' other loads are the
# staging copy logic and the STS generator, and every other gate that they
# reach is a read-mux gate, some of them rebuilt by placement repair under
# names of their own. Repair may also pass a key bit through inverters that
# it shares with the staging copy logic, or copy a read-mux gate, so a key
# bit can reach several read-mux gates and a register several select gates.
# A gate counts as staging copy or STS logic when its name or its output
# net's name is in those units.
set staging [dict create]
set address [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_config\.staging\\\[(\d+)\\\]\\\[(\d+)\\\]\$} $name -> register bit]} {
        dict set staging $register $bit $inst
    } elseif {[regexp {^u_host_link\.u_parser\.config_read_address\\\[(\d+)\\\]\$} $name -> bit]} {
        dict set address [output_net $inst] $bit
    }
}
if {[dict size $address] != 7} {
    fail_change "[dict size $address] read address registers found, not 7"
}

set tie_pins   [dict create]
foreach register {24 25 26 27} {
    set selects {}
    for {set bit 0} {$bit < 32} {incr bit} {
        if {![dict exists $staging $register $bit]} {
            fail_change "staging register $register bit $bit not found"
        }
        set loads [logic_loads [output_net [dict get $staging $register $bit]] 1]
        set loads [lmap load $loads {
            set load_inst [lindex $load 0]
            set name [$load_inst getName]
            set out  [[output_net $load_inst] getName]
            expr {[regexp {^u_(config|sts_generator)\.} $name] || [regexp {^u_(config|sts_generator)\.} $out] ? [continue] : $load}
        }]
        if {[llength $loads] == 0} {
            fail_change "staging $register/$bit enters no read-mux gate"
        }
        foreach load $loads {
            lassign $load gate pin
            lassign [net_root [pin_net $gate [term_partner $gate $pin]]] select inversions
            if {$select ne "" && [dict exists $address [output_net $select]]} {
                # Address bit 0 picks one register of the pair, and the mux
                # output meets the pair's select in the next gate
                set mux_loads [logic_loads [output_net $gate]]
                if {[llength $mux_loads] != 1} {
                    fail_change "bit 0 mux [$gate getName] has [llength $mux_loads] loads"
                }
                lassign [lindex $mux_loads 0] pair_gate pair_pin
                dict set tie_pins [$pair_gate getName]/[term_partner $pair_gate $pair_pin] \
                    [list $pair_gate [term_partner $pair_gate $pair_pin]]
            } elseif {$select ne "" && (([string match *__and2_* [[$select getMaster] getName]] && $inversions % 2 == 0) ||
                                         ([string match *__nand2_* [[$select getMaster] getName]] && $inversions % 2 == 1))} {
                # An input held low then holds the select low, whether an AND
                # gate drives it or a NAND gate behind an inverter
                lappend selects $select
            } else {
                fail_change "select of staging $register/$bit is not an AND function of two inputs"
            }
        }
    }
    set selects [lsort -unique $selects]
    if {[llength $selects] == 0} {
        fail_change "register $register has no select gate"
    }
    foreach gate $selects {
        dict set tie_pins [$gate getName]/A [list $gate A]
        puts "ECO change: select of [format 0x%02X $register] from [$gate getName]"
    }
}

# Every term of a tied select must hold a key bit, so that no other
# register loses its read
dict for {name pair} $tie_pins {
    lassign $pair gate pin
    if {$pin eq "A"} {
        foreach load [logic_loads [output_net $gate] 1] {
            lassign $load term term_pin
            set key [lindex [net_root [pin_net $term [term_partner $term $term_pin]]] 0]
            if {![regexp {^u_config\.staging\\\[(2[4-7])\\\]} [$key getName]]} {
                fail_change "select of [$gate getName] also reaches [$term getName], which holds [$key getName]"
            }
        }
    }
}
if {[dict size $tie_pins] < 6} {
    fail_change "[dict size $tie_pins] select pins to tie, fewer than 6"
}
puts "ECO change: [dict size $tie_pins] select pins to tie"

# ============================================================================
# Tie net of the nearest spare group
# ============================================================================

# The low net of the spare group whose tie cell lies nearest the tied pins
# takes them, so that the change adds no cell and takes out no fill.
set sum_x 0.0
set sum_y 0.0
dict for {name pair} $tie_pins {
    set box [[lindex $pair 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {$sum_x / [dict size $tie_pins]}]
set centre_y [expr {$sum_y / [dict size $tie_pins]}]

set tie       ""
set best_span 1e12
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}g*" [$inst getName]] || [[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set box  [$inst getBBox]
    set span [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if {$span < $best_span} {
        set tie       $inst
        set best_span $span
    }
}
if {$tie eq ""} {
    fail_change "no spare group's tie cell in the database"
}
set low [[$tie findITerm LO] getNet]
if {$low eq "NULL"} {
    fail_change "[$tie getName] drives no low net"
}
puts [format "ECO change: tie cell %s of a spare group, %.1f um from the tied pins, net %s" \
          [$tie getName] [expr {$best_span / double($dbu)}] [$low getName]]

set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_location [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

$low setDoNotTouch 0
set changed_nets [dict create [$low getName] $low]
dict for {name pair} $tie_pins {
    lassign $pair gate pin
    set iterm [$gate findITerm $pin]
    set old   [$iterm getNet]
    dict set changed_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $low
    puts "ECO change: $name moved from [$old getName] to [$low getName]"
}
$low setDoNotTouch 1

foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ============================================================================
# Route and save
# ============================================================================

# Where the router would add cells to nets that the change does not touch,
# the hooks give the arguments that stop it. The antenna check below must
# then find nothing.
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
    fail_change "the router left violations, see 7_eco_drc.rpt"
}
if {[check_antennas] != 0} {
    fail_change "antenna violations after the route"
}

check_placement

# Cells added, removed and moved against the base, fill included
set added   {}
set present [dict create]
set moved   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_location $name]} {
        lappend added "$name [[$inst getMaster] getName]"
    } elseif {[dict get $start_location $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved "$name [dict get $start_location $name]"
    }
}
set removed {}
dict for {name start} $start_location {
    if {![dict exists $present $name]} {
        lappend removed "$name [lindex $start 0]"
    }
}
set report [open $change_dir/reports/change.txt w]
foreach {title items} [list "cells added" $added "cells removed" $removed "cells moved or resized" $moved \
                           "pins moved to the tie net" [lsort [dict keys $tie_pins]] \
                           "nets whose pins changed" [lsort [dict keys $changed_nets]]] {
    puts $report "$title: [llength $items]"
    foreach item [lsort $items] {
        puts $report "  $item"
    }
}
close $report
puts [exec cat $change_dir/reports/change.txt]

write_db      $change_dir/7_eco.odb
write_def     $change_dir/final.def
write_verilog $change_dir/final.v

extract_parasitics -ext_model_file $rc_rules
foreach mode $modes {
    set_mode $mode
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
