# ============================================================================
# integration_func.sdc : functional mode at the block's pins
# ============================================================================

# The block's port budgets count from the mean arrival of each clock at its
# registers. Without the registers, that arrival is the clock at the pin
# plus the block's mean insertion delay at the corner timed. The session
# must set clock_insertion (clock name to ns) before this file is read, as
# each corner's insertion file of the views does.
if {![info exists clock_insertion]} {
    error "integration_func.sdc: set clock_insertion first (the views' insertion file of the corner)"
}
set core_insertion [dict get $clock_insertion clk_core]
set mac_insertion  [dict get $clock_insertion clk_mac]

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

# Every clock mux passes its functional clock, and the scan flops and the
# test enables of the regional gates are held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ============================================================================
# Derates
# ============================================================================

# None here: the block's Liberty models already hold its 5% derates on cells
# and wires and the 10% on its SRAMs, so the block's arcs must not be
# derated again

# ============================================================================
# ADC interface (south edge)
# ============================================================================

# The bus is valid 4.5 ns after the forwarded clk_adc edge and held 0.8 ns
# after the next one, both at the pins, so no insertion delay is added
set adc_bus [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -max 4.5 $adc_bus
set_input_delay -clock clk_adc -min 0.8 $adc_bus

set agc_outputs [get_ports {agc_gain[*]}]
set_output_delay -clock clk_core -max [expr {4.0 - $core_insertion}] $agc_outputs
set_output_delay -clock clk_core -min [expr {0.0 - $core_insertion}] $agc_outputs

# ============================================================================
# Host link (east edge)
# ============================================================================

set host_inputs  [get_ports {host_in_valid host_in_data[*] host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_last}]

set_input_delay  -clock clk_mac -max [expr {12.0 + $mac_insertion}] $host_inputs
set_input_delay  -clock clk_mac -min [expr {0.0 + $mac_insertion}]  $host_inputs
set_output_delay -clock clk_mac -max [expr {11.0 - $mac_insertion}] $host_outputs
set_output_delay -clock clk_mac -min [expr {0.0 - $mac_insertion}]  $host_outputs

# ============================================================================
# Resets
# ============================================================================

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in its own domain, so the port has no clock
set reset_ports [get_ports {rst_core_n rst_adc_n rst_mac_n}]

# Release must reach every synchronizer within one core period
set_max_delay $core_period -ignore_clock_latency -from $reset_ports

# Removal at a synchronizer's first stage is absorbed by its second stage
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between clk_core, clk_adc and clk_mac
# ============================================================================

# The three clocks are asynchronous to each other, and every crossing lies
# inside the block behind a synchronizer. The bound keeps the bits of a Gray
# pointer within one sampling edge of each other.
foreach {launch capture} {
    clk_core clk_adc
    clk_adc  clk_core
    clk_core clk_mac
    clk_mac  clk_core
    clk_adc  clk_mac
    clk_mac  clk_adc
} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]

    # Hold has no meaning between unrelated edges
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ============================================================================
# Scan ports
# ============================================================================

# scan_out is gated by test_mode, so every bit is constant 0 in this mode
# and needs no output delay. scan_in reaches only scan data pins, which
# scan_en = 0 deselects, so it is bounded like an asynchronous input.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs

# Hold from a quasi-static test input has no meaning here
set_false_path -hold -from $scan_inputs
