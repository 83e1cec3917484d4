# ============================================================================
# setup.tcl : libraries, design and constraints for a stage
# ============================================================================
#
# A stage script sets input_db (the database of the stage before) or leaves
# it empty to start from the synthesized netlist, then sources this file.
# The functional constraints are read unless modes names others.

source flow/config.tcl

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/lib $flow_dir/reports

set_thread_count $thread_count

# ============================================================================
# Libraries
# ============================================================================

# The SRAM pins carry a 0.04 ns transition limit that no driver meets, and
# that stops repair_design at the slow corner. The flow reads a copy that
# holds those pins to the library's default maximum transition instead.
foreach master $sram_masters {
    set source  $pdk_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    set copy    $flow_dir/lib/${master}_TT_1p8V_25C.lib
    set channel [open $source]
    set text    [read $channel]
    close $channel
    regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text "\\1$sram_input_slew\\2" text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
}

# Stages before the clock tree time the functional mode at the slow corner.
# From the tree on, both modes are timed at both corners, so that repair
# also mends hold along the scan chains.
if {![info exists corners]} {
    set corners slow
}
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
foreach corner $corners {
    read_liberty [dict get $corner_libs $corner]
}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $flow_dir/lib/${master}_TT_1p8V_25C.lib
}
foreach lib $sram_libs {
    read_liberty $lib
}

# ============================================================================
# Design
# ============================================================================

# The SRAM LEFs give no gate area on their inputs, so antenna repair would
# not see the nets into them. The flow reads copies that give each input
# pin a small gate area.
foreach master $sram_masters {
    set channel [open $pdk_ref/sky130_sram_macros/lef/$master.lef]
    set text    [read $channel]
    close $channel
    regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $sram_gate_area ;" text
    set channel [open $flow_dir/lib/$master.lef w]
    puts -nonewline $channel $text
    close $channel
}

if {$input_db eq ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $flow_dir/lib/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design $design_top
} else {
    read_db $input_db
}

# A stage times the modes that it names, each with its own constraints.
# Behind the tree the constraints are read again, since the port budgets
# follow the mean clock arrival.
if {![info exists modes]} {
    set modes func
}

# The layout stages leave the scan enable free in the functional mode, so
# that repair also mends the slew and load of its nets, which case analysis
# would hide. Reports time the modes as sign-off does. Test mode stays held,
# since it would open the reset bypasses to timing.
if {![info exists free_test_ports]} {
    set free_test_ports 1
}

proc read_constraints {} {
    foreach mode $::modes {
        read_sdc -mode $mode constraints/$mode.sdc
        if {$::clock_tree_built || ($mode eq "func" && $::free_test_ports)} {
            set_mode $mode
        }
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
        if {$mode eq "func" && $::free_test_ports} {
            unset_case_analysis [get_ports scan_en]
        }
    }
    set_mode [lindex $::modes 0]
}

read_constraints
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $sram_libs]
    }
}

set_dont_use $dont_use_cells

# conb_1 and and2_0 against some neighbours break npc.2 in the GDS, so every
# legalization of every stage keeps a site free on both of their sides
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# Settings that only the layout tool in use takes, such as its wire
# estimates from the extraction rules of the slow corner
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
