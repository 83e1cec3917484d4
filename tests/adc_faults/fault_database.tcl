# ============================================================================
# fault_database.tcl : bad input databases for the ADC change
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set fault $::env(ADC_FAULT)

# Capture register of the sign bit
if {![regexp {^(capture_[iq])\[([0-9]+)\]$} $::env(ADC_FAULT_BIT) -> rail_name bit]} {
    error "ADC_FAULT_BIT is capture_i\[N\] or capture_q\[N\], not '$::env(ADC_FAULT_BIT)'"
}
set register [$block findInst "u_ingress.u_capture.${rail_name}\\\[$bit\\\]\$_DFF_P_"]
if {$register eq "NULL"} {
    error "capture register $::env(ADC_FAULT_BIT) not found"
}
set q_net [[$register findITerm Q] getNet]
if {$q_net eq "NULL"} {
    error "$::env(ADC_FAULT_BIT) drives no net"
}

# Tie nets, spare gates and their nets are dont-touch against repair,
# which also bars an edit. Every flag that is cleared is set back before
# the write.
set kept [dict create]

proc release {object} {
    if {$object ne "NULL" && ![dict exists $::kept $object]} {
        dict set ::kept $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
}

proc rewire {iterm net} {
    release [$iterm getInst]
    release [$iterm getNet]
    release $net
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name is taken"
    }
    return $net
}

proc scan_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

# A spare inverting gate is free while its inputs sit on its group's tie
# nets and its output is open
# The change takes gates of the full groups and of the reserve's groups
proc free_spare {inst} {
    if {![string match "${::spare_prefix}g*" [$inst getName]] && ![string match "${::spare_prefix}r*" [$inst getName]]} {
        return 0
    }
    if {![regexp {__(inv_2|nand2_2|nor2_2)$} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![regexp "^$::spare_prefix\[^_\]+_(lo|hi)\$" [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Faults
# ============================================================================

switch $fault {
    register {
        set old_name [$register getName]
        set new_name adc_fault_${rail_name}_$bit
        if {![$register rename $new_name]} {
            error "$new_name is taken"
        }
        puts "ADC fault: capture register $old_name renamed $new_name"
    }
    spares {
        set spares {}
        foreach inst [$block getInsts] {
            if {[free_spare $inst]} {
                lappend spares $inst
            }
        }
        set left $::env(ADC_FAULT_LEFT)
        if {[llength $spares] <= $left} {
            error "only [llength $spares] free spare inverting gates, no more than $left"
        }
        set dummy [new_net adc_fault_spares]
        set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
        foreach inst [lrange $spares $left end] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    rewire $iterm $dummy
                }
            }
        }
        puts "ADC fault: [expr {[llength $spares] - $left}] of [llength $spares] free spare inverting gates drive\
              [$dummy getName], $left left free"
    }
    output {
        rewire [$register findITerm Q] NULL
        puts "ADC fault: Q of [$register getName] taken off [$q_net getName]"
    }
    buffer {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
        set buffer [odb::dbInst_create $block $master adc_fault_buffer]
        if {$buffer eq "NULL"} {
            error "adc_fault_buffer is taken"
        }
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        set scan_net [new_net adc_fault_scan]
        set moved {}
        foreach iterm [$q_net getITerms] {
            if {[scan_pin $iterm]} {
                lappend moved $iterm
            }
        }
        if {[llength $moved] == 0} {
            error "[$q_net getName] feeds no scan data pin"
        }
        foreach iterm $moved {
            rewire $iterm $scan_net
        }
        rewire [$buffer findITerm A] $q_net
        rewire [$buffer findITerm X] $scan_net
        puts "ADC fault: [$buffer getName] on [$q_net getName] drives the scan data pin of\
              [lmap iterm $moved {[$iterm getInst] getName}]"
    }
    loads {
        set moved {}
        foreach iterm [$q_net getITerms] {
            if {[$iterm isInputSignal] && ![scan_pin $iterm]} {
                lappend moved $iterm
            }
        }
        if {[llength $moved] == 0} {
            error "[$q_net getName] has no load besides the scan path"
        }
        set load_net [new_net adc_fault_loads]
        foreach iterm $moved {
            rewire $iterm $load_net
        }
        puts "ADC fault: [llength $moved] loads of [$q_net getName] moved to [$load_net getName]"
    }
    default {
        error "ADC_FAULT is register, spares, output, buffer or loads, not '$fault'"
    }
}

dict for {object flag} $kept {
    $object setDoNotTouch $flag
}
write_db $::env(FAULT_OUTPUT)
