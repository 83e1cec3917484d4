# ============================================================================
# cts.tcl : clock gates, planned trunk, leaf trees and repair
# ============================================================================

set input_db $::env(FLOW_DIR)/3_place.odb
set corners  {slow fast}
set modes    {func shift}
source flow/setup.tcl
source flow/test_mode_repair.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ============================================================================
# Clock muxes
# ============================================================================

# A clock mux stands beside its functional clock port
set trunk_mux        ""
set other_clock_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $mux_master} {
        continue
    }
    set net [[$inst findITerm A0] getNet]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        continue
    }
    # A mux that placement fixed at its port stays where it is
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lassign [$port getFirstPinLocation] found x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "Clock mux %-40s beside %s" [$inst getName] [$port getName]]
    if {[$port getName] eq $trunk_clock} {
        set trunk_mux $inst
    } else {
        lappend other_clock_nets [[[$inst findITerm X] getNet] getName]
    }
}
if {$trunk_mux eq ""} {
    error "no clock mux takes $trunk_clock"
}
set trunk_net [[$trunk_mux findITerm X] getNet]

# ============================================================================
# Hub of the regional gates
# ============================================================================

# The leaves of most gates spread over the whole die, and every gate has to
# wait for the latest trunk arrival. The gates therefore stand together at
# one hub, where the trunk ends, and each leaf tree starts from there.
set gates {}
foreach iterm [$trunk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $gate_master && [string match $regional_gate_pattern [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "no regional gate hangs on [$trunk_net getName]"
}

# Hub at the centre of the clk_core sinks
set sink_nets [list $trunk_net]
foreach gate $gates {
    lappend sink_nets [[$gate findITerm GCLK] getNet]
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach net $sink_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isClocked]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
}
set hub_x [expr {round($sum_x / $count)}]
set hub_y [expr {round($sum_y / $count)}]

# A hub inside a macro moves north past its halo, towards the clock port
set halo [to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$hub_x > [$box xMin] - $halo && $hub_x < [$box xMax] + $halo &&
        $hub_y > [$box yMin] - $halo && $hub_y < [$box yMax] + $halo} {
        set hub_y [expr {[$box yMax] + $halo + [to_dbu $clock_hub_clearance]}]
    }
}
puts [format "Clock hub at %8.1f %8.1f" [microns $hub_x] [microns $hub_y]]

foreach gate $gates {
    $gate setLocation $hub_x $hub_y
    $gate setPlacementStatus PLACED
}

# Each gate's enable register moves beside it, because the enable path has
# only the period less the trunk-to-leaf latency. A register that drives
# more than its gate and the next scan flop stays where the placer put it.
foreach gate $gates {
    set enable_net [[$gate findITerm GATE] getNet]
    if {$enable_net eq "NULL"} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1 || [$driver findITerm CLK] eq "NULL"} {
        puts "Enable of [$gate getName] stays: driver [expr {$driver eq {} ? {none} : [$driver getName]}], $loads loads"
        continue
    }
    $driver setLocation $hub_x [expr {$hub_y + [[$gate getMaster] getHeight]}]
    $driver setPlacementStatus PLACED
    puts "Enable register [$driver getName] beside [$gate getName]"
}

# ============================================================================
# Ungated root
# ============================================================================

# The ungated sinks move to a root buffer of their own at the hub, so that
# the trunk net carries the gate clock pins and this buffer alone. The SRAM
# clock pins lie on the die's edges, far from the ungated flops, and get a
# root and a tree of their own.
set ungated_loads {}
set sram_loads    {}
foreach pin [get_pins -of_objects [get_nets [$trunk_net getName]]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set name [get_full_name [get_property $pin instance]]
    if {[get_property [get_property $pin liberty_port] name] eq "CLK" && $cell eq $gate_master
        && [string match $regional_gate_pattern $name]} {
        continue
    }
    set sram_side 0
    foreach pattern $sram_side_patterns {
        if {[string match $pattern $name]} {
            set sram_side 1
        }
    }
    if {$sram_side} {
        lappend sram_loads $pin
    } else {
        lappend ungated_loads $pin
    }
}
set ungated_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $ungated_loads \
                      -location [list [microns $hub_x] [microns $hub_y]] \
                      -buffer_name clk_core_ungated_root -net_name clk_core_ungated]
set ungated_inst [$block findInst [get_full_name $ungated_root]]
puts "Ungated root [$ungated_inst getName] drives [llength $ungated_loads] sinks"

set sram_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $sram_loads \
                   -location [list [microns $hub_x] [microns $hub_y]] \
                   -buffer_name clk_core_sram_root -net_name clk_core_sram]
set sram_inst [$block findInst [get_full_name $sram_root]]
puts "SRAM root [$sram_inst getName] drives [llength $sram_loads] clock pins"

# The SRAM port gates were fixed beside their macros before placement and
# drive their clock pins with no tree behind them
set port_gates 0
foreach pin $sram_loads {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] getName] eq $gate_master} {
        incr port_gates
    }
}
puts "SRAM port gates on the SRAM root: $port_gates"

# SRAM side
# The SRAM root's 44 sinks stand in pairs, a port's gate and its register,
# at the ends of macros on the die's edges, up to 1.7 mm from the hub. The
# tree builder gave them up to nine levels, and at 2.85 to 3.25 ns that tree
# set the leaf latency target of the first two layouts of this netlist. Each
# macro gets placed buffers instead: a branch input and a driver at the
# hub, the driver on the long wire to the macro, and one buffer beside each
# port's gate for the gate and its register. The branch inputs are padded
# as leaf trees of their own.
set sram_branches {}
set sram_cells    {}
set sram_drives   {}
set sram_groups   {}
set sram_pairs    {}
set sram_gates    {}
set sram_ends     {}
foreach pin $sram_loads {
    set name  [get_full_name [get_property $pin instance]]
    set macro [lindex [split $name .] 0]
    set port  [expr {[string match *read* $name] ? "read" : "write"}]
    dict lappend sram_groups $macro $port $pin
}
foreach macro [lsort [dict keys $sram_groups]] {
    set ends {}
    set branch_gates {}
    set by_port {}
    foreach {port pin} [dict get $sram_groups $macro] {
        dict lappend by_port $port $pin
    }
    dict for {port pins} $by_port {
        set gate [$block findInst $macro.u_gate_$port.u_cell]
        if {$gate eq "NULL"} {
            error "no port gate $macro.u_gate_$port.u_cell for the SRAM side"
        }
        lassign [$gate getLocation] gate_x gate_y
        lappend branch_gates [$gate getName]
        foreach pin $pins {
            if {[get_full_name [get_property $pin instance]] ne [$gate getName]} {
                lappend sram_pairs [list [$gate getName] [get_full_name $pin]]
            }
        }
        set end [insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins \
                     -location [list [microns $gate_x] [microns $gate_y]] \
                     -buffer_name clk_core_sram_end -net_name clk_core_sram_end]
        lappend ends [get_pins [get_full_name $end]/A]
        dict set sram_ends $macro $port [get_full_name $end]
        lappend sram_cells [get_full_name $end]
    }
    set drive [insert_buffer -buffer_cell $clock_root_buffer -load_pins $ends \
                   -location [list [microns $hub_x] [microns $hub_y]] \
                   -buffer_name clk_core_sram_drive -net_name clk_core_sram_drive]
    set branch [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [get_full_name $drive]/A] \
                    -location [list [microns $hub_x] [microns $hub_y]] \
                    -buffer_name clk_core_sram_branch -net_name clk_core_sram_branch]
    lappend sram_drives   [get_full_name $drive]
    lappend sram_branches [get_full_name $branch]
    dict set sram_gates [get_full_name $branch] $branch_gates
    lappend sram_cells    [get_full_name $drive] [get_full_name $branch]
    puts "SRAM side $macro: [llength $ends] port buffers, driver [get_full_name $drive], branch [get_full_name $branch]"
}

detailed_placement
foreach inst [concat $gates [list $ungated_inst $sram_inst] [lmap name $sram_cells {$block findInst $name}]] {
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $mux_master} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Leaf trees
# ============================================================================

# Tree inputs by instance, with the pins in and out of each
set tree_inputs {}
foreach gate $gates {
    dict set tree_inputs [$gate getName] {CLK GCLK}
}
dict set tree_inputs [$ungated_inst getName] {A X}

proc tree_net {name} {
    set pins [dict get $::tree_inputs $name]
    return [[[$::block findInst $name] findITerm [lindex $pins 1]] getNet]
}

set leaf_nets $other_clock_nets
foreach name [dict keys $tree_inputs] {
    lappend leaf_nets [[tree_net $name] getName]
}

# The SRAM branches are built and are padded with the leaf trees
foreach name $sram_branches {
    dict set tree_inputs $name {A X}
}

clock_tree_synthesis \
    -clk_nets $leaf_nets \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr $clock_ndr_levels

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Trunk
# ============================================================================

# New cell on a net that takes over all of the net's loads. The net that it
# drives is named after it with a suffix, since a netlist reader refuses a
# cell and a net of one name.
proc insert_driver {cell net x y name} {
    set master [[ord::get_db] findMaster $cell]
    set inst   [odb::dbInst_create $::block $master $name]
    set driven [odb::dbNet_create $::block ${name}_clock]
    $driven setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $driven
        }
    }
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# The first stage stands at the mux, which drives no long wire well. The
# others follow at even steps along an L, first along the row of the clock
# port and then down to the hub, where the last one drives the gates and the
# ungated root. The trunk is built of inverters, so it has an even count.
set mux_box [$trunk_mux getBBox]
set start_x [microns [$mux_box xMax]]
set start_y [microns [$mux_box yMin]]
set end_x   [microns $hub_x]
set end_y   [microns $hub_y]
set leg_x   [expr {abs($end_x - $start_x)}]
set leg_y   [expr {abs($end_y - $start_y)}]
set length  [expr {$leg_x + $leg_y}]
set stages  [expr {1 + max(1, int(ceil($length / $clock_trunk_distance)))}]
incr stages [expr {$stages % 2}]

set trunk_stages {}
set driven $trunk_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set run [expr {$length * $stage / double($stages - 1)}]
    if {$run <= $leg_x} {
        set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $run}]
        set y $start_y
    } else {
        set x $end_x
        set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($run - $leg_x)}]
    }
    set inst [insert_driver $clock_trunk_cell $driven $x $y clk_core_trunk_$stage]
    lappend trunk_stages [$inst getName]
    set driven [$block findNet clk_core_trunk_${stage}_clock]
    puts [format "Trunk stage %-24s at %8.1f %8.1f" [$inst getName] $x $y]
}

# The trunk's long wire to the hub takes the tree's wide-spacing rule, so
# that coupling to its neighbours does not slow every gate's edge
set clock_ndr [lindex [$block getNonDefaultRules] 0]
if {$clock_ndr eq ""} {
    error "the tree builder made no non-default rule for the trunk"
}
foreach net [concat [list $trunk_net] [lmap stage $trunk_stages {$block findNet ${stage}_clock}]] {
    $net setNonDefaultRule $clock_ndr
}
foreach name $sram_drives {
    [[[$block findInst $name] findITerm X] getNet] setNonDefaultRule $clock_ndr
}

# ============================================================================
# Scan clock port
# ============================================================================

# clk_scan runs from its west port to the three clock muxes. A buffer at the
# port keeps that wire inside the block, so the hand-off timing model, which
# holds a port's load lumped, sees the same scan clock arrival as flat timing.
set scan_net [$block findNet $scan_clock]
set scan_port [lindex [$scan_net getBTerms] 0]
lassign [$scan_port getFirstPinLocation] found scan_x scan_y
set scan_buffer [insert_driver $clock_root_buffer $scan_net \
                     [microns $scan_x] [microns $scan_y] ${scan_clock}_port_buffer]
[$block findNet ${scan_clock}_port_buffer_clock] setNonDefaultRule $clock_ndr
puts "Scan clock buffer [$scan_buffer getName] beside $scan_clock"

# In the functional mode the scan clock is no clock, so placement repair may
# put small cells on its wire to the muxes: an inv_2 and an inv_4 of layout
# run 139 drove 0.2 pF with a 0.86 ns edge and put 1.3 ns into every shift
# mode clock but clk_adc's, 1.32 ns of port skew against 1.2 ns. Each such
# cell becomes the clock cell of its kind and is kept from repair.
set scan_cells {}
set scan_nets  [list [$block findNet ${scan_clock}_port_buffer_clock]]
set scan_wires {}
while {[llength $scan_nets]} {
    set net [lindex $scan_nets 0]
    set scan_nets [lrange $scan_nets 1 end]
    lappend scan_wires [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sky130_fd_sc_hd__(inv|buf)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set clock_cell [expr {$kind eq "inv" ? "sky130_fd_sc_hd__clkinv_16" : $clock_root_buffer}]
        puts "Scan clock: [$inst getName] from [[$inst getMaster] getName] to $clock_cell"
        replace_cell [$inst getName] $clock_cell
        lappend scan_cells [$inst getName]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend scan_nets [$out getNet]
                [$out getNet] setNonDefaultRule $clock_ndr
            }
        }
    }
}

# The ADC pins and their clock mux lie near the scan port, so in shift mode
# the ADC capture registers took clk_scan 2.1 ns before the mean of the
# port registers, against 1.2 ns allowed. The clk_mac domain's tree is short
# too: with the scan clock's wire at full speed (run 140) its port
# registers took clk_scan 1.37 ns before the mean, and three delay cells
# (run 141) put them 1.24 ns after it. Delay cells ahead of each mux's scan
# input act in shift mode only.
set scan_delays {}
dict for {clock cells} $scan_delay_cells {
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $mux_master} {
            continue
        }
        set ports [[[$inst findITerm A0] getNet] getBTerms]
        if {[llength $ports] == 0 || [[lindex $ports 0] getName] ne $clock} {
            continue
        }
        set box [$inst getBBox]
        foreach cell $cells {
            set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A1] \
                           -location [list [microns [$box xMin]] [microns [$box yMax]]] \
                           -buffer_name clk_scan_${clock}_delay -net_name clk_scan_${clock}_delay]
            lappend scan_delays [get_full_name $delay]
        }
        puts "Scan clock delay ahead of [$inst getName]: [llength $cells] cells"
        incr found
    }
    if {$found != 1} {
        error "$found clock muxes take $clock"
    }
}

# Cells made in the database itself get no supply pins until the grid's
# connection rules are applied again
global_connect

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Leaf latencies
# ============================================================================

# Late rising arrival of clk_core at a pin, functional mode, slow corner
proc slow_arrival {pin} {
    tee -variable ::arrival_text -quiet [list report_arrival -scene func_slow -digits 4 $pin]
    foreach line [split [string trim $::arrival_text] \n] {
        if {[regexp {^\(clk_core \^\) r \S+:(\S+) } $line -> late] && [string is double -strict $late]} {
            return $late
        }
    }
    error "no clk_core arrival at [get_full_name $pin]"
}

# Sinks taken evenly over each tree, about clock_latency_samples of them
# The SRAM clock pin behind a port gate
proc sram_pin_behind {gate} {
    set net [[[$::block findInst $gate] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    error "no SRAM clock pin behind $gate"
}

set tree_sinks  {}
set tree_starts {}
dict for {name pins} $tree_inputs {
    set sinks [get_fanout -from [get_pins $name/[lindex $pins 1]] -endpoints_only]
    set step [expr {max(1, [llength $sinks] / $clock_latency_samples)}]
    set sample {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        lappend sample [lindex $sinks $index]
    }
    dict set tree_sinks $name $sample
}

# An SRAM branch is timed at its macro's clock pins, behind the port gates,
# which the sinks above stop short of, and from the SRAM root's input at the
# hub, where the gates take the trunk, so that the root's own delay counts
dict for {name pins} $tree_inputs {
    dict set tree_starts $name [get_pins $name/[lindex $pins 0]]
}
dict for {name branch_port_gates} $sram_gates {
    dict set tree_sinks $name [lmap port_gate $branch_port_gates {get_pins [sram_pin_behind $port_gate]}]
    dict set tree_starts $name [get_pins [$sram_inst getName]/A]
}

proc tree_latency {name} {
    set start [slow_arrival [dict get $::tree_starts $name]]
    set latest 0.0
    foreach pin [dict get $::tree_sinks $name] {
        set latest [expr {max($latest, [slow_arrival $pin] - $start)}]
    }
    return $latest
}

# The trees are timed behind the finished trunk, so that each input sees
# the edge that it will get. Delay cells go right behind a tree input until
# the tree comes within the tolerance of the slowest one, the longest cells
# first. A cell that overshoots the tolerance is taken out again and the
# next shorter kind is tried, the shortest too: the routed repair can delay
# an early sink but cannot speed a late one, so a tree stops short of the
# target rather than past it.
set latency {}
foreach name [dict keys $tree_inputs] {
    dict set latency $name [tree_latency $name]
    puts [format "Leaf tree of %-36s %.3f ns before padding" $name [dict get $latency $name]]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
puts [format "Leaf latency target %.3f ns" $target]

set pad_delay  {}
set clock_pads {}
foreach name [dict keys $tree_inputs] {
    set box   [[$block findInst $name] getBBox]
    set place [list [microns [$box xMin]] [microns [$box yMin]]]
    set now   [dict get $latency $name]
    foreach cell $clock_pad_cells {
        while {$target - $now > $clock_balance_tolerance} {
            if {[dict exists $pad_delay $cell] &&
                $now + [dict get $pad_delay $cell] > $target + $clock_balance_tolerance} {
                break
            }
            set pad [get_full_name [insert_buffer -buffer_cell $cell -net [[tree_net $name] getName] \
                                        -location $place -buffer_name clk_core_pad -net_name clk_core_pad_clock]]
            estimate_parasitics -placement
            set later [tree_latency $name]
            dict set pad_delay $cell [expr {$later - $now}]
            if {$later > $target + $clock_balance_tolerance} {
                remove_buffers [get_cells $pad]
                estimate_parasitics -placement
                break
            }
            lappend clock_pads $pad
            set now $later
        }
    }
    puts [format "Leaf tree of %-36s %.3f ns" $name $now]
}

# SRAM ports
# Behind one branch a macro's read clock pin came up to 0.35 ns ahead of its
# write clock pin, whose load is larger. Delay cells ahead of the earlier
# port's buffer bring it to the later pin.
proc pad_to {load_pin measured_pin aim place} {
    set now [slow_arrival [get_pins $measured_pin]]
    foreach cell $::clock_pad_cells {
        while {$aim - $now > $::clock_balance_tolerance} {
            set pad [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
                                        -location $place -buffer_name clk_core_pad -net_name clk_core_pad_clock]]
            estimate_parasitics -placement
            set later [slow_arrival [get_pins $measured_pin]]
            if {$later > $aim + $::clock_balance_tolerance} {
                remove_buffers [get_cells $pad]
                estimate_parasitics -placement
                break
            }
            lappend ::clock_pads $pad
            set now $later
        }
    }
    return $now
}

proc cell_place {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]]]
}

dict for {macro ports} $sram_ends {
    set arrivals {}
    dict for {port end} $ports {
        dict set arrivals $port [slow_arrival [get_pins [sram_pin_behind $macro.u_gate_$port.u_cell]]]
    }
    set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {port end} $ports {
        set pin [sram_pin_behind $macro.u_gate_$port.u_cell]
        set now [pad_to $end/A $pin $aim [cell_place $end]]
        puts [format "SRAM port %-28s %.3f to %.3f ns, the macro's latest %.3f ns" $pin [dict get $arrivals $port] $now $aim]
    }
}

# SRAM registers
# A port's register hangs on the buffer of the port's gate and takes the
# edge a gate delay ahead of the SRAM clock pin, about 0.5 ns at the slow
# corner, which left the 22 registers the block's earliest sinks. Delay
# cells at the register's clock pin bring it to its pin's arrival, in the
# same way as the trees.
foreach pair $sram_pairs {
    lassign $pair gate register_pin
    set aim  [slow_arrival [get_pins [sram_pin_behind $gate]]]
    set from [slow_arrival [get_pins $register_pin]]
    set register [get_full_name [get_cells -of_objects [get_pins $register_pin]]]
    set now  [pad_to $register_pin $register_pin $aim [cell_place $register]]
    puts [format "SRAM register %-40s %.3f to %.3f ns, its pin %.3f ns" $register_pin $from $now $aim]
}

# Repair must neither move nor resize the gates, trunk, pads and ungated
# root, because the balance rests on them and the clock check wants the
# gates' own master
detailed_placement
foreach name [concat $trunk_stages $clock_pads $scan_delays] {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [concat $trunk_stages [list [$scan_buffer getName]] $scan_cells $scan_wires $scan_delays $clock_pads [list [$ungated_inst getName] [$sram_inst getName]] \
                    $sram_cells \
                    [lmap gate $gates {$gate getName}]]
estimate_parasitics -placement

report_clock_skew -digits 3 > $flow_dir/reports/4_cts_skew.txt

# ============================================================================
# Repair in both modes at both corners
# ============================================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_test_mode_net
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

source flow/sweep.tcl
sweep_dead_cells

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/reports/4_cts_func_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $flow_dir/reports/4_cts_func_hold_paths.txt

# ============================================================================
# Save
# ============================================================================

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
