# ============================================================================
# sram_inputs.tcl : SRAM input transitions at one corner
# ============================================================================

set stage    $::env(STAGE)
set corner   $::env(CORNER)
set input_db $::env(FLOW_DIR)/$stage.odb
set modes    func
set corners  [list $corner]
set free_test_ports  0
set clock_tree_built 1

source flow/setup.tcl

# One corner a session, with that corner's extraction rules
set corner_rules [dict create slow $rc_rules typical $rc_rules_nom fast $rc_rules_min]
extract_parasitics -ext_model_file [dict get $corner_rules $corner] -for_timing

set block [ord::get_db_block]

# Address, mask, select, write-enable and data inputs of every macro
set count   0
set over    {}
set worst   0.0
set worst_pin ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} {
            error "no transition at $name"
        }
        incr count
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin $name
        }
        if {$slew > $sram_input_slew} {
            lappend over [format "%s %.3f" $name $slew]
        }
    }
}
if {$count == 0} {
    error "no SRAM input found"
}

set report [open $flow_dir/reports/${stage}_sram_inputs_$corner.txt w]
puts $report [format "corner %s inputs %d worst %.3f at %s bound %.3f over %d" \
                  $corner $count $worst $worst_pin $sram_input_slew [llength $over]]
foreach line [lrange $over 0 19] {
    puts $report "over $line"
}
close $report
puts [format "SRAM inputs (%s): %d, worst %.3f ns at %s, %d over %.3f ns" \
          $corner $count $worst $worst_pin [llength $over] $sram_input_slew]
