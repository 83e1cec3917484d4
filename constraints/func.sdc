# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

set core_period 10.016
set adc_period  10.016
set mac_period  26.041

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc  -period $adc_period  [get_ports clk_adc]
create_clock -name clk_mac  -period $mac_period  [get_ports clk_mac]

set_clock_uncertainty -setup 0.30 [get_clocks {clk_core clk_adc}]
set_clock_uncertainty -setup 0.80 [get_clocks clk_mac]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_adc clk_mac}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: every clock mux passes its functional clock, and the scan
# flops and the test enables of the regional gates are held off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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
# ADC interface (south edge)
# ============================================================================

# The bus is valid 4.5 ns after the forwarded clk_adc edge and held 0.8 ns
# after the next one, both measured at the pins.
set adc_bus [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -max 4.5 $adc_bus
set_input_delay -clock clk_adc -min 0.8 $adc_bus

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 4.0 [get_ports {agc_gain[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {agc_gain[*]}]

# ============================================================================
# Host link (east edge)
# ============================================================================

set host_inputs  [get_ports {host_in_valid host_in_data[*] host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_last}]

set outside [at_mean_arrival clk_mac]
set_input_delay  {*}$outside -max 12.0 $host_inputs
set_input_delay  {*}$outside -min 0.0  $host_inputs
set_output_delay {*}$outside -max 11.0 $host_outputs
set_output_delay {*}$outside -min 0.0  $host_outputs

# ============================================================================
# Resets
# ============================================================================

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in its own domain, so the port has no clock.
set reset_ports [get_ports {rst_core_n rst_adc_n rst_mac_n}]

# Release must reach every synchronizer within one core period
set_max_delay $core_period -ignore_clock_latency -from $reset_ports

# Removal at a synchronizer's first stage is absorbed by its second stage
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between clk_core, clk_adc and clk_mac
# ============================================================================

# The three clocks are asynchronous to each other. Every crossing enters a
# synchronizer, as a single bit or a Gray-coded FIFO pointer.
foreach {launch capture} {
    clk_core clk_adc
    clk_adc  clk_core
    clk_core clk_mac
    clk_mac  clk_core
    clk_adc  clk_mac
    clk_mac  clk_adc
} {
    # One period of the faster clock keeps the bits of a pointer within one
    # sampling edge of each other
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]

    # Hold has no meaning between unrelated edges
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ============================================================================
# Scan ports
# ============================================================================

# scan_out carries no function here. The chain ends are gated by test_mode,
# so every bit is constant 0 under the case analysis above and needs no
# output delay.

# scan_in reaches only the scan data pins of the first flop of each chain,
# which scan_en = 0 deselects. The port has no clock in this mode, so it is
# bounded like an asynchronous input.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs

# Hold from a quasi-static test input has no meaning here
set_false_path -hold -from $scan_inputs
