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
    default {
        error "SPARE_FAULT is clock, rename or use, not '$fault'"
    }
}

dict for {name entry} $kept {
    lassign $entry net flag
    $net setDoNotTouch $flag
}
write_db $::env(FAULT_OUTPUT)
