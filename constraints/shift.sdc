# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

set scan_period 40.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

set_clock_uncertainty -setup 0.30 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every clock mux passes clk_scan, every regional gate is open
# through its test enable, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ============================================================================
# Derates and limits
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the
# cells that are timed at the slow and fast corners.
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# The SRAM address, mask, select, write-enable and data inputs are held to
# 0.5 ns, the default maximum transition of the macro's Liberty. A limit in
# the constraints attaches to clocks, ports and the design only, so the
# layout holds those pins through its copies of the SRAM Liberty, and the
# flow check reports them at every corner.
set_max_transition 1.5 [current_design]

# ============================================================================
# Port electrical
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Resets
# ============================================================================

# In test mode the resets reach the registers straight, past their
# synchronizers, and they stay released while the chains shift. They are
# bounded like asynchronous inputs, to half the period because some
# registers take the falling edge.
set reset_names {rst_core_n rst_adc_n rst_mac_n}
set reset_ports [get_ports $reset_names]
set outside     [at_mean_arrival clk_scan]

# Release must reach every register before the next falling edge
set_max_delay [expr {$scan_period / 2.0}] -ignore_clock_latency -from $reset_ports

# Removal does not apply to a reset that is static while shifting
set_false_path -hold -from $reset_ports

# The resets count from the scan clock edge, so that the synchronizer inputs
# that they reach in test mode have a clocked start. The bound above holds in
# place of the port budget.
set_input_delay {*}$outside 0.0 $reset_ports

# ============================================================================
# Every other port against clk_scan
# ============================================================================

set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $reset_names} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

set_input_delay  {*}$outside -max 18.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 18.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs
