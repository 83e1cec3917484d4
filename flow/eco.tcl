# ============================================================================
# eco.tcl : timing repair on the routed design
# ============================================================================

set input_db         $::env(FLOW_DIR)/6_route.odb
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl

source flow/eco_plain.tcl

set_thread_count $route_thread_count
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $rc_rules -for_timing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Far leaves
# ============================================================================

# A leaf cluster of the tree may hold a flop on the far side of a bank, and
# the leaf's wire then goes round the bank. Six such flops of a bank slice in
# layout run 29 came to 206 ps of clock slew at the typical corner against
# 150. A clk_core flop over 400 um from its leaf driver moves to the nearest
# leaf driver at the same depth and polarity of the same tree, if one stands
# within 200 um, and the nets that change are routed again. The new driver
# must stand near, or the leaf that takes the flop gets a long wire in turn.
set leaf_far    [expr {round(400.0 * [$block getDbUnitsPerMicron])}]
set leaf_near   [expr {round(200.0 * [$block getDbUnitsPerMicron])}]

# A leaf driver whose output slew at the slow corner exceeds this is split.
# Clock slews at the typical corner came to about 0.68 of those at the slow
# one, so 0.205 ns keeps the sign-off's 150 ps at the typical corner in hand.
set leaf_slew   0.205
set tree_cells  [concat $clock_buffers $clock_pad_cells]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

remove_fillers

set tree_roots {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {($master eq $gate_master && [string match $regional_gate_pattern [$inst getName]])
        || [string match clk_core_ungated_root* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tree_roots [$iterm getNet]
            }
        }
    }
}

global_route -start_incremental
set changed_nets {}
foreach root $tree_roots {
    set leaves {}
    set queue  [list [list $root 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth inverted
        set queue [lrange $queue 1 end]
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            set master [[$inst getMaster] getName]
            if {$master in $tree_cells} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend queue [list [$term getNet] [expr {$depth + 1}] \
                                           [expr {$inverted ^ [string match *clkinv* $master]}]]
                    }
                }
            } elseif {![[$inst getMaster] isBlock] && [$iterm isClocked]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] && $driver ne ""} {
            lappend leaves [list $net $depth $inverted [inst_centre $driver] $sinks $driver]
        }
    }
    foreach leaf $leaves {
        lassign $leaf net depth inverted place sinks
        foreach iterm $sinks {
            set here [inst_centre [$iterm getInst]]
            if {[distance $here $place] <= $leaf_far} {
                continue
            }
            set best ""
            set best_distance $leaf_near
            foreach other $leaves {
                lassign $other other_net other_depth other_inverted other_place
                set span [distance $here $other_place]
                if {$other_net ne $net && $other_depth == $depth && $other_inverted == $inverted &&
                    $span < $best_distance} {
                    set best $other_net
                    set best_distance $span
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                dict set changed_nets [$net getName] $net
                dict set changed_nets [$best getName] $best
                puts "Far leaf [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
            }
        }
    }

    # A leaf whose driver's edge is slow gets a second driver of its kind
    # on the same parent net, which takes the half of the flops away from it
    foreach leaf $leaves {
        lassign $leaf net depth inverted place sinks driver
        set output ""
        set input  ""
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal]} {
                set output $term
            } elseif {[$term isInputSignal]} {
                set input $term
            }
        }
        set slew [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] slew_max]
        set sinks [lmap term [$net getITerms] {
            expr {[$term isInputSignal] && [$term isClocked] && ![[[$term getInst] getMaster] isBlock] ? $term : [continue]}
        }]
        if {$slew <= $leaf_slew || [llength $sinks] < 4} {
            continue
        }
        set xs [lmap term $sinks {lindex [inst_centre [$term getInst]] 0}]
        set ys [lmap term $sinks {lindex [inst_centre [$term getInst]] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -real -index 1 [lmap term $sinks {list $term [lindex [inst_centre [$term getInst]] $axis]}]]
        set half  [expr {[llength $order] / 2}]
        if {[lindex $place $axis] < [lindex [lindex $order $half] 1]} {
            set far [lrange $order $half end]
        } else {
            set far [lrange $order 0 [expr {$half - 1}]]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach item $far {
            lassign [inst_centre [[lindex $item 0] getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name  [$driver getName]_split
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        set split [odb::dbNet_create $block ${name}_clock]
        $split setSigType CLOCK
        foreach term [$clone getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $split
            } elseif {[$term isInputSignal]} {
                $term connect [$input getNet]
            }
        }
        foreach item $far {
            set term [lindex $item 0]
            $term disconnect
            $term connect $split
        }
        $clone setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $clone setPlacementStatus PLACED
        dict set changed_nets [$net getName] $net
        dict set changed_nets [$split getName] $split
        dict set changed_nets [[$input getNet] getName] [$input getNet]
        puts [format "Slow leaf %s (%.3f ns): %d of %d flops to %s" [$net getName] $slew [llength $far] [llength $sinks] $name]
    }
}
# A leaf of the SRAM root can hold the two wrapper registers of one macro,
# which stand at its two ends, about 470 um apart. In run 95 four of them,
# 350 to 480 um from their leaf driver, read up to 164 ps of slew at tt
# after detailed routing, above this stage's estimate. Each such register
# but the nearest gets a twin of the leaf driver, on the same parent net,
# so that each driver carries one long wire. A twin beside the register, or
# a driver below the leaf, made it the block's latest sink in run 95.
set sram_leaf_reach [expr {round(300.0 * [$block getDbUnitsPerMicron])}]
foreach driver [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_core_sram* [$driver getName]]} {
        continue
    }
    set output ""
    set input  ""
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal]} {
            set output $term
        } elseif {[$term isInputSignal]} {
            set input $term
        }
    }
    set net   [$output getNet]
    set place [inst_centre $driver]
    set far   {}
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$term isInputSignal] || ![$term isClocked] || [$master isBlock] || [$master getName] eq $gate_master} {
            continue
        }
        set span [distance [inst_centre [$term getInst]] $place]
        if {$span > $sram_leaf_reach} {
            lappend far [list $term $span]
        }
    }
    set far [lrange [lsort -real -index 1 $far] 1 end]
    set count 0
    foreach item $far {
        lassign $item term span
        set name  [$driver getName]_twin[incr count]
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        set split [odb::dbNet_create $block ${name}_clock]
        $split setSigType CLOCK
        foreach clone_term [$clone getITerms] {
            if {[$clone_term isOutputSignal]} {
                $clone_term connect $split
            } elseif {[$clone_term isInputSignal]} {
                $clone_term connect [$input getNet]
            }
        }
        # The twin stands halfway to the register: at the driver's place its
        # wire to u_bank8.write_last (369 um) read 150.57 ps at tt in the
        # release rebuild of run 121, and beside the register it made the
        # register the latest sink in run 95
        lassign [inst_centre [$term getInst]] reg_x reg_y
        $term disconnect
        $term connect $split
        $clone setLocation [expr {round(([lindex $place 0] + $reg_x) / 2.0)}] [expr {round(([lindex $place 1] + $reg_y) / 2.0)}]
        $clone setPlacementStatus PLACED
        dict set changed_nets [$net getName] $net
        dict set changed_nets [$split getName] $split
        dict set changed_nets [[$input getNet] getName] [$input getNet]
        puts [format "SRAM leaf %s: %s, %.0f um away, to twin %s" [$net getName] [[$term getInst] getName] \
                  [expr {$span / [$block getDbUnitsPerMicron]}] $name]
    }
}

global_connect
detailed_placement
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "Leaf nets routed again: [dict size $changed_nets]"

# The moves change clock arrivals, so they are routed and extracted ahead
# of the timing repair
detailed_route \
    -output_drc $flow_dir/reports/7_eco_leaves_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
extract_parasitics -ext_model_file $rc_rules
report_worst_slack -max -digits 3

# ============================================================================
# Early sinks on the routed wires
# ============================================================================

# The tree stage pads every leaf tree to the slowest by the placement's wire
# estimate. On the routed wires the trees come out up to about 0.15 ns from
# that estimate each way, and the SRAM root's tree, whose branches run to
# the die's edges, spreads most: in run 116 its sinks spanned 3.701 to
# 4.272 ns, and the PSDU buffer's read clock pin stood 0.603 ns before the
# block's latest flop against the 0.6 ns bound. Each clk_core sink that
# lies more than the skew aim before the latest sink gets a delay cell
# ahead of its clock pin, of the first kind, shortest first, that brings it
# within the aim and leaves it before the latest sink. The nets that change
# are routed again and the wires extracted before the next sink is judged.
set clock_skew_aim   0.55
set clock_early_most 24

# The nets whose wires the repair took out are laid again in detail
proc route_changed_nets {} {
    detailed_route \
        -output_drc $::flow_dir/reports/7_eco_early_drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -verbose 0
}

proc routed_arrival {pin} {
    tee -variable ::arrival_text -quiet [list report_arrival -scene func_slow -digits 4 $pin]
    foreach line [split [string trim $::arrival_text] \n] {
        if {[regexp {^\(clk_core \^\) r \S+:(\S+) } $line -> late] && [string is double -strict $late]} {
            return $late
        }
    }
    return ""
}

# Clock pins of the clk_core sinks and their arrivals, spare registers apart
proc clock_sink_arrivals {} {
    set arrivals {}
    foreach pin [get_fanout -from [get_ports $::trunk_clock] -endpoints_only] {
        set name [get_full_name $pin]
        # Antenna diodes on clock nets are loads, not sinks
        if {[string match ${::spare_prefix}* $name] ||
            [string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set value [routed_arrival $pin]
        if {$value ne ""} {
            dict set arrivals $name $value
        }
    }
    if {[dict size $arrivals] == 0} {
        error "early sinks: no clk_core arrival at any sink"
    }
    return $arrivals
}

set_mode func
set arrivals [clock_sink_arrivals]
set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
set early    {}
dict for {name value} $arrivals {
    if {$latest - $value > $clock_skew_aim} {
        lappend early [list $value $name]
    }
}
set early [lsort -real -index 0 $early]
puts [format "Early sinks: %d of %d more than %.3f ns before the latest, %.3f ns" \
          [llength $early] [dict size $arrivals] $clock_skew_aim $latest]
if {[llength $early] > $clock_early_most} {
    foreach entry [lrange $early 0 59] {
        puts [format "Early sinks: %.3f ns %s" {*}$entry]
    }
    error "early sinks: [llength $early] sinks to pad, more than $clock_early_most: the trees need balancing again"
}
set early_pads {}
set balance_cells [lreverse $clock_pad_cells]
foreach entry $early {
    lassign $entry value name
    set inst [get_cells -of_objects [get_pins $name]]
    set driver_pins [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    set drivers [lmap pin $driver_pins {get_cells -of_objects $pin}]
    # The delay cell stands at the sink's clock pin
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [[$db_inst findITerm [get_property [get_pins $name] lib_pin_name]] getAvgXY] found pin_x pin_y
    set dbu [$block getDbUnitsPerMicron]
    set kept ""
    # The sink's driver may be kept from repair; the pad is put in by hand
    set kept_drivers {}
    foreach driver $drivers {
        set db_driver [sta::sta_to_db_inst $driver]
        lappend kept_drivers [list $db_driver [$db_driver isDoNotTouch]]
        $db_driver setDoNotTouch 0
    }
    foreach cell $balance_cells {
        repair_incremental {
            set ::pad [get_full_name [insert_buffer -buffer_cell $::cell -load_pins [get_pins $::name] \
                -location [list [expr {$::pin_x / double($::dbu)}] [expr {$::pin_y / double($::dbu)}]] \
                -buffer_name clk_core_early -net_name clk_core_early_clock]]
        }
        route_changed_nets
        extract_parasitics -ext_model_file $rc_rules -for_timing
        set now [routed_arrival [get_pins $name]]
        if {$now ne "" && $latest - $now <= $clock_skew_aim - 0.02 && $now <= $latest - 0.01} {
            set kept $pad
            puts [format "Early sinks: %s from %.3f to %.3f ns behind %s" $name $value $now $cell]
            break
        }
        repair_incremental {
            remove_buffers [get_cells $::pad]
        }
        route_changed_nets
        extract_parasitics -ext_model_file $rc_rules -for_timing
    }
    foreach entry $kept_drivers {
        lassign $entry db_driver was
        $db_driver setDoNotTouch $was
    }
    if {$kept eq ""} {
        puts "Early sinks: no delay cell brings $name within the aim"
    } else {
        lappend early_pads $kept
    }
}
if {[llength $early_pads]} {
    set_dont_touch $early_pads
}
puts "Early sinks: [llength $early_pads] delay cells"

# ============================================================================
# Far SRAM inputs
# ============================================================================

# An SRAM input at the far end of a long wire can pass its bound while its
# driver's own slew stays under the margin: in the release rebuild of run
# 123, repair buffers 700 to 1,000 um away drove addr1[6] of bank 9 and
# addr1[5] of bank 3 over 1,795 and 2,105 um of wire, 1.548 and 1.524 ns at
# the sign-off's slow corner. Each macro input whose slew passes the margin
# of the SRAM input bound gets a buffer on its wire, 150 um before the pin
# or halfway on a shorter wire: halfway along a wire of 2 mm the buffer's
# own half still read 0.64 ns in layout run 139. This comes ahead of the
# timing repair, which then
# times the buffers and mends the paths through them: put in after it, the
# 355 buffers of layout run 138 took setup from +0.038 to -0.283 ns.
extract_parasitics -ext_model_file $rc_rules -for_timing
set far_buffer sky130_fd_sc_hd__buf_16
set far_input_reach 150.0
set far_inputs  {}
set far_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin slew_max] <= $sram_input_slew * (1.0 - $slew_margin / 100.0)} {
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver ne ""} {
            lappend far_inputs [list [get_full_name $pin] $driver $iterm [get_property $pin slew_max]]
        }
    }
}
if {[llength $far_inputs]} {
    repair_incremental {
        foreach entry $::far_inputs {
            lassign $entry name driver iterm slew
            lassign [$driver getAvgXY] found dx dy
            lassign [$iterm getAvgXY] found px py
            set dbu  [$::block getDbUnitsPerMicron]
            set span [expr {max(1.0, abs($dx - $px) + abs($dy - $py)) / $dbu}]
            set share [expr {min(0.5, $::far_input_reach / $span)}]
            set bx [expr {($px + ($dx - $px) * $share) / $dbu}]
            set by [expr {($py + ($dy - $py) * $share) / $dbu}]
            # A pin on the macro's side away from its driver is reached round
            # the macro: its buffer stands in the channel beside the nearer
            # end of that side
            set macro [[$iterm getInst] getBBox]
            set clear [expr {($::macro_halo + 5.0) * $dbu}]
            set edge  [expr {2.0 * $dbu}]
            if {(abs($py - [$macro yMin]) < $edge && $dy > [$macro yMin]) ||
                (abs($py - [$macro yMax]) < $edge && $dy < [$macro yMax])} {
                set bx [expr {($px - [$macro xMin] < [$macro xMax] - $px ? [$macro xMin] - $clear : [$macro xMax] + $clear) / $dbu}]
                set by [expr {$py / $dbu}]
            } elseif {(abs($px - [$macro xMin]) < $edge && $dx > [$macro xMin]) ||
                      (abs($px - [$macro xMax]) < $edge && $dx < [$macro xMax])} {
                set bx [expr {$px / $dbu}]
                set by [expr {($py - [$macro yMin] < [$macro yMax] - $py ? [$macro yMin] - $clear : [$macro yMax] + $clear) / $dbu}]
            }
            set buffer [insert_buffer -buffer_cell $::far_buffer -load_pins [get_pins $name] \
                            -location [list $bx $by] -buffer_name far_input -net_name far_input]
            puts [format "Limits: %s at %.3f ns gets %s at %.1f %.1f" $name $slew [get_full_name $buffer] $bx $by]
            lappend ::far_buffers [get_full_name $buffer]
        }
    }
    # The timing repair must not take these buffers out again
    set_dont_touch $far_buffers
    puts "Far SRAM inputs: [llength $far_buffers] buffers"
}

# ============================================================================
# Limits
# ============================================================================

# The routed repair mends slew only where a limit is broken, and the
# sign-off's extraction read an inverter of layout run 39 at 1.56 ns against
# 1.5, where the flow read 1.36. A driver whose slew at the slow corner is
# within the slew margin of the limit gets the next larger cell of its kind.
# This step and the SRAM read buffers come ahead of the timing repair, which
# then times them: after it, they took setup of layout run 141 from +0.039
# to -0.031 ns.
extract_parasitics -ext_model_file $rc_rules -for_timing

set slew_limit 1.5
set crowded    {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    if {[get_property $pin slew_max] > $slew_limit * (1.0 - $slew_margin / 100.0)} {
        lappend crowded [get_full_name [get_cells -of_objects $pin]]
    }
}
repair_incremental {
    foreach name $crowded {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
            continue
        }
        # Cells that the flow keeps as they are, such as the buffers at the
        # SRAM outputs, keep their size
        if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} {
            puts "Limits: $name ($master) kept, since it may not be touched"
            continue
        }
        set sizes [lsort -integer -unique [lmap cell [get_lib_cells */${stem}*] {
            expr {[regexp "^${stem}(\\d+)\$" [get_name $cell] -> other] && $other > $size ? $other : [continue]}
        }]]
        if {[llength $sizes]} {
            replace_cell $name ${stem}[lindex $sizes 0]
            puts "Limits: $name from $master to ${stem}[lindex $sizes 0]"
        }
    }
}

# The SRAM read outputs allow 0.028 pF. Routed repair can put a buffer of
# its own far down the wire ahead of the buffer at the pin, below the row's
# fence, which takes only its members (layout run 77: 195 um on bank 8's
# dout1[16], 40 fF at sign-off). A read net over 60 um long gets one more
# buffer at its pin, in the fence of the pin's row.
set sram_read_wire 60.0
set row_fences [dict create]
foreach {name side patterns} $region_guides {
    dict set row_fences $side $name
}
set long_reads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
        if {$length > $sram_read_wire} {
            lassign [$iterm getAvgXY] found x y
            set edge [bank_edge [$inst getBBox] [$block getDbUnitsPerMicron]]
            set fence [expr {[dict exists $row_fences $edge] ? [dict get $row_fences $edge] : ""}]
            lappend long_reads [list [get_full_name [get_nets [$net getName]]] $x $y $length $fence]
        }
    }
}
if {[llength $long_reads]} {
    repair_incremental {
        foreach read $::long_reads {
            lassign $read net x y length fence
            set dbu [$::block getDbUnitsPerMicron]
            set buffer [insert_buffer -buffer_cell $::sram_output_buffer -net $net \
                            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                            -buffer_name sram_read -net_name sram_read]
            if {$fence ne ""} {
                [$::block findGroup $fence] addInst [$::block findInst [get_full_name $buffer]]
            }
            puts [format "SRAM read %s: %.0f um of wire, buffered at the pin (fence %s)" $net $length $fence]
        }
    }
}

# ============================================================================
# Repair
# ============================================================================

file delete -force $flow_dir/reports/7_eco_drc.rpt

# Setup is repaired to a small margin, because the sign-off's extraction
# and timing can read up to about 20 ps worse than the flow's
set setup_margin 0.02

# The layout tool's own routed repair is used where the hooks give it;
# otherwise the repair runs on an incremental global route, and the nets
# that it touches are routed again in detail
if {[info commands repair_routed_design] ne ""} {
    repair_routed_design $hold_margin $setup_margin $rc_rules $rc_rules_min $modes $flow_dir/reports/7_eco_drc.rpt \
        [list -slew_margin $slew_margin -cap_margin $cap_margin]
} else {
    repair_incremental {
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
}

# ============================================================================
# Slow drivers
# ============================================================================

extract_parasitics -ext_model_file $rc_rules -for_timing

# Where setup still fails after the routed repair, a driver on a failing
# path whose slew at the slow corner passes 1 ns is driving a wire that the
# router took far round (layout run 53: 0.521 pF and 1.31 ns, held by two
# antenna diodes in a channel). A strong buffer beside the driver takes the
# whole wire, diodes included.
set slow_driver_slew 1.0
set slow_driver_buffer sky130_fd_sc_hd__buf_16
set slow_drivers {}
foreach mode $modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $slow_driver_slew} {
                dict set slow_drivers [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
}
set_mode [lindex $modes 0]

# Slow drivers found above get their buffers
if {[dict size $slow_drivers]} {
    repair_incremental {
        dict for {name net} $::slow_drivers {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
            lassign [inst_centre $inst] x y
            set dbu [$::block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $::slow_driver_buffer -net $net \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_setup -net_name eco_setup
            puts "Slow driver $name: net $net buffered beside it"
        }
    }
}

# A last pass of the router routes what is left open and writes the
# violations that remain
detailed_route \
    -output_drc $flow_dir/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

# The sign-off's antenna check fails a ratio equal to its limit, which the
# router's check passes (layout run 77: 400.00 on one met3 net). Nets within
# the antenna margin of a limit are repaired on the routed design and
# routed again.
repair_antennas -ratio_margin $antenna_margin
detailed_route \
    -output_drc $flow_dir/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

check_antennas

# ============================================================================
# Fill and save
# ============================================================================

filler_placement $filler_cells
global_connect
check_placement

# The placement fences have served their purpose and are no part of the
# block that integration receives
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db      $flow_dir/7_eco.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
