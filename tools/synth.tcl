# ============================================================================
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ============================================================================
#
# Run from the repository root as
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILE..
# The Makefile passes the words through tools.mk.

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]

set pdk        $::env(PDK_ROOT)/sky130A/libs.ref
set platform   $::env(FLOW_HOME)/platforms/sky130hd
set slow_lib   $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_names {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only. They come last because the first
# library sets the units.
read_liberty $slow_lib
foreach sram $sram_names {
    read_liberty $pdk/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# Wires from the technology LEF, in place of the library's wire load model
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $sram_names {
    read_lef $pdk/sky130_sram_macros/lef/$sram.lef
}

# Probe and low-power cells have no place in this block. Scan flops are
# swapped in after the floorplan, delay cells are left to hold repair, and
# clock gates come only from the RTL.
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__dlclkp_*
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count so that the netlist pairs
# with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as groups of cells for the counts by unit and the region boxes
# of the floorplan. Logic is still optimized across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
link_design $top

# Clock gates and clock muxes are instantiated cells on the clock paths
foreach master {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__mux2_4} {
    set cells [get_cells -hierarchical -filter "ref_name == $master"]
    puts "Keeping [llength $cells] instances of $master"
    if {[llength $cells]} {
        set_dont_touch $cells
    }
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A unit is the first level of the instance name. Glue at the top, the ten
# bank wrappers and the SRAM macros are counted as one line each.
set counts {}
set areas  {}
foreach cell [get_cells *] {
    regexp {^[^./]+} [get_full_name $cell] unit
    if {[get_property $cell is_macro]} {
        set unit sram_macros
    } elseif {![string match u_* $unit]} {
        set unit top
    }
    regsub {^u_bank[0-9]+$} $unit u_bank0..9 unit
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-26s %8s %14s" unit cells area_um2]
set total_cells 0
set total_area  0.0
foreach unit [lsort [dict keys $counts]] {
    set cells [dict get $counts $unit]
    set area  [dict get $areas $unit]
    puts $report [format "%-26s %8d %14.1f" $unit $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-26s %8d %14.1f" total $total_cells $total_area]
close $report

# Flat netlist whose generated names start with their unit's path
write_netlist -flat -paths $out_dir/$top.v
