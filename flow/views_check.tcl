# ============================================================================
# views_check.tcl : port timing of a timing model in a harness
# ============================================================================

source flow/config.tcl
source flow/views_ports.tcl

set mode      $::env(MODE)
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/check
set name      ${design_top}_${mode}_$corner

set corner_libs [dict create ss $slow_lib ff $fast_lib]

# The cell library gives the port driver only
read_liberty [dict get $corner_libs $corner]
read_liberty $views_dir/$name.lib
read_lef $tech_lef
read_lef $views_dir/$design_top.lef
read_verilog $check_dir/harness.v
link_design ${design_top}_harness

source $views_dir/$name.insertion.tcl
read_sdc constraints/integration_$mode.sdc
set_propagated_clock [all_clocks]
set_port_conditions

write_port_timing $check_dir/$name.model_ports.txt
write_clock_pins $check_dir/$name.model_clocks.txt u_block
