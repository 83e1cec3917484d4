# ============================================================================
# spare_register.tcl : one spare register joined to a clock leaf and chain
# ============================================================================

# A scratch run on a copy of the hand-off database, to show the procedure
# of the integration datasheet for a register bit. It is no release: the
# register's data input stays on its tie.
set input_db         $::env(HANDOFF_DB)
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl

set_thread_count $route_thread_count
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set run_dir $flow_dir
file mkdir $run_dir/reports

proc fail_run {message} {
    puts "Spare register: FAIL $message"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Driver of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A clk_core leaf behind a regional gate: the flop's clock net is driven
# by a tree buffer or inverter, and a gate lies on the way to the port.
# The delay cells that pad the faster gates' trees count as tree cells.
proc gated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set inst [driver $net]
        if {$inst eq ""} {
            return 0
        }
        set master [[$inst getMaster] getName]
        if {$master eq $::gate_master} {
            return 1
        }
        if {![regexp {__clk(buf|inv|dlybuf4s[0-9]+)_[0-9]+$} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# ============================================================================
# Spare register and its neighbours
# ============================================================================

set spare [$block findInst $::env(SPARE_REGISTER)]
if {$spare eq "NULL"} {
    fail_run "$::env(SPARE_REGISTER) not found"
}
foreach pin {CLK SCD SCE} {
    if {![regexp "^${spare_prefix}g\[0-9\]+_lo\$" [[[$spare findITerm $pin] getNet] getName]]} {
        fail_run "[$spare getName]/$pin is not on its group's tie"
    }
}
lassign [centre $spare] spare_x spare_y

# Nearest working clk_core flop on a gated leaf, whose chain link the
# spare joins
set nearest ""
set best 1e18
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] || [$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![string match clknet_leaf_* [$clock_net getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance < $best && [gated_leaf $clock_net]} {
        set nearest $inst
        set best $distance
    }
}
if {$nearest eq ""} {
    fail_run "no gated clk_core flop found"
}
set leaf      [[$nearest findITerm CLK] getNet]
set enable    [[$nearest findITerm SCE] getNet]
set link      [[$nearest findITerm Q] getNet]
set next_pins {}
foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next_pins $iterm
    }
}
if {[llength $next_pins] != 1} {
    fail_run "[$nearest getName] feeds [llength $next_pins] scan data pins"
}
set next_pin [lindex $next_pins 0]
puts [format "Spare register: %s joins leaf %s and the chain after %s (%.1f um), before %s" \
          [$spare getName] [$leaf getName] [$nearest getName] [expr {$best / double($dbu)}] \
          [[$next_pin getInst] getName]]

# ============================================================================
# Connections
# ============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

set tie [[$spare findITerm CLK] getNet]
set chain_net [odb::dbNet_create $block [$spare getName]_scan]
$tie setDoNotTouch 0
foreach {pin net} [list CLK $leaf SCD $link SCE $enable] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
$tie setDoNotTouch 1
[$spare findITerm Q] connect $chain_net
$next_pin disconnect
$next_pin connect $chain_net

foreach net [list $tie $leaf $link $enable $chain_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set route_args {}
if {[info exists change_route_args]} {
    set route_args $change_route_args
}
detailed_route \
    -output_drc $run_dir/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    {*}$route_args \
    -verbose 1
set drc_file [open $run_dir/reports/7_eco_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
if {[string trim $drc_text] ne ""} {
    fail_run "the router left violations, see 7_eco_drc.rpt"
}
if {[check_antennas] != 0} {
    fail_run "antenna violations after the route"
}

# Base layers unchanged
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        fail_run "$name was added, moved or resized"
    }
}

set report [open $run_dir/reports/spare_register.txt w]
puts $report "register:   [$spare getName]"
puts $report "clock leaf: [$leaf getName]"
puts $report "chain:      after [$nearest getName], before [[$next_pin getInst] getName]"
puts $report [format "distance:   %.1f um to the flop after which it joins" [expr {$best / double($dbu)}]]
puts $report "base layers unchanged, no violation, no antenna fault"
close $report

write_db      $run_dir/7_eco.odb
write_def     $run_dir/final.def
write_verilog $run_dir/final.v
