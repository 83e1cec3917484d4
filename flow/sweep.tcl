# ============================================================================
# sweep.tcl : cells that repair left with no load
# ============================================================================

# Timing repair can leave an inverter whose loads it moved elsewhere. Such a
# cell is logic that no output reads, which the equivalence check would pass
# without a word, so it is removed before the cells are legalized. Spare
# cells and dont-touch cells stay.
proc sweep_dead_cells {} {
    set block [ord::get_db_block]
    set total 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch] || [string match "${::spare_prefix}*" [$inst getName]]} {
                continue
            }
            set outputs 0
            set read 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set read 1
                }
            }
            if {$outputs > 0 && !$read} {
                lappend dead $inst
            }
        }
        if {[llength $dead] == 0} {
            break
        }
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            puts "Dead cell removed: [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
            foreach net $nets {
                odb::dbNet_destroy $net
            }
        }
        incr total [llength $dead]
    }
    puts "Dead cells removed: $total"
}
