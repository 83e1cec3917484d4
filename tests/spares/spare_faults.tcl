# ============================================================================
# spare_faults.tcl : bad database copies for the spare checks
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

read_db $::env(FAULT_INPUT)
set block    [ord::get_db_block]
set fault    $::env(SPARE_FAULT)
set register [$block findInst $::env(SPARE_FAULT_REGISTER)]
if {$register eq "NULL"} {
    error "spare register $::env(SPARE_FAULT_REGISTER) not found"
}

# Working register nearest to the spare register
lassign [$register getLocation] spare_x spare_y
set nearest ""
set nearest_distance 1e18
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "no working register found"
}

# Tie and clock nets are dont-touch against repair, which also bars an edit
proc join_pin {iterm net} {
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            dict set ::kept [$touched getName] [list $touched [$touched isDoNotTouch]]
            $touched setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}
set kept {}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Cells of a clock tree between a gate and its leaves, with the delay cells
# that pad the faster leaf trees
set tree_cells {__(clk)?(buf|inv)_\d+$|__clkinvlp_\d+$|__bufbuf_\d+$|__bufinv_\d+$|__clkdlybuf\w+$|__dlygate\w+$|__dlymetal\w+$}
set net_gates  {}

# Clock gate behind a register's clock net, or an empty string
proc clock_gate {net} {
    set name [$net getName]
    if {![dict exists $::net_gates $name]} {
        dict set ::net_gates $name [trace_gate $net]
    }
    return [dict get $::net_gates $name]
}

proc trace_gate {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master eq $::gate_master} {
            return [$driver getName]
        }
        if {![regexp $::tree_cells $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Working registers behind a clock gate, nearest first by cell centre:
# {DISTANCE INSTANCE GATE NEXT_ITERM}, where NEXT_ITERM is the one scan data
# pin on Q or empty
proc gated_links {register} {
    lassign [centre $register] spare_x spare_y
    set links {}
    foreach inst [$::block getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]] || [$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            continue
        }
        set gate [clock_gate $clock_net]
        if {$gate eq ""} {
            continue
        }
        set next {}
        set q_net [[$inst findITerm Q] getNet]
        foreach iterm [expr {$q_net eq "NULL" ? {} : [$q_net getITerms]}] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next $iterm
            }
        }
        lassign [centre $inst] x y
        lappend links [list [expr {hypot($x - $spare_x, $y - $spare_y)}] $inst $gate \
                           [expr {[llength $next] == 1 ? [lindex $next 0] : ""}]]
    }
    return [lsort -real -index 0 $links]
}

# The spare joins the host's leaf and scan enable and goes into the chain
# right after the host
proc join_host {register host next_pin} {
    join_pin [$register findITerm CLK] [[$host findITerm CLK] getNet]
    join_pin [$register findITerm SCE] [[$host findITerm SCE] getNet]
    join_pin [$register findITerm SCD] [[$host findITerm Q] getNet]
    set link [odb::dbNet_create $::block [$register getName]_scan]
    join_pin [$register findITerm Q] $link
    join_pin $next_pin $link
}

switch $fault {
    clock {
        set leaf [[$nearest findITerm CLK] getNet]
        join_pin [$register findITerm CLK] $leaf
        puts "Spare fault: CLK of [$register getName] joined to [$leaf getName], the clock of [$nearest getName]"
    }
    rename {
        set old [$nearest getName]
        if {![$nearest rename $::env(SPARE_FAULT_NAME)]} {
            error "$::env(SPARE_FAULT_NAME) is taken"
        }
        puts "Spare fault: working register $old renamed $::env(SPARE_FAULT_NAME)"
    }
    use {
        # The spare takes over the nets of the nearest working register of
        # its own cell, as a change that puts it to work would
        set model ""
        set model_distance 1e18
        foreach inst [$block getInsts] {
            if {[string match ${spare_prefix}* [$inst getName]] || [$inst getMaster] ne [$register getMaster]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
            if {$distance < $model_distance} {
                set model $inst
                set model_distance $distance
            }
        }
        if {$model eq ""} {
            error "no working [[$register getMaster] getName] found"
        }
        foreach iterm [$model getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            join_pin $iterm NULL
            join_pin [$register findITerm [[$iterm getMTerm] getName]] $net
        }
        puts "Spare use: [$register getName] takes the nets of [$model getName]"
        odb::dbInst_destroy $model
    }
    gate -
    leaf {
        # The gate of the nearest gated register is the right one. The gate
        # fault takes the nearest register behind any other gate instead.
        set links [gated_links $register]
        if {[llength $links] == 0} {
            error "no gated working register found"
        }
        set own_gate [lindex $links 0 2]
        set chosen {}
        foreach link $links {
            if {[lindex $link 3] ne "" && ($fault eq "leaf") == ([lindex $link 2] eq $own_gate)} {
                set chosen $link
                break
            }
        }
        if {$chosen eq ""} {
            error "no gated working register with a chain link for SPARE_FAULT=$fault"
        }
        lassign $chosen distance host gate next_pin
        join_host $register $host $next_pin
        puts [format "Spare %s: %s joined to %s of %s behind %s (%.1f um), before %s, nearest gate %s" \
                  [expr {$fault eq "gate" ? "fault" : "use"}] [$register getName] [[[$host findITerm CLK] getNet] getName] \
                  [$host getName] $gate [expr {$distance / [$block getDbUnitsPerMicron]}] \
                  [[$next_pin getInst] getName] $own_gate]
    }
    default {
        error "SPARE_FAULT is clock, rename, use, gate or leaf, not '$fault'"
    }
}

dict for {name entry} $kept {
    lassign $entry net flag
    $net setDoNotTouch $flag
}
write_db $::env(FAULT_OUTPUT)
