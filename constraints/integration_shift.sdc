# ============================================================================
# integration_shift.sdc : scan shift mode at the block's pins
# ============================================================================

# The block's port budgets count from the mean arrival of clk_scan at its
# registers. Without the registers, that arrival is the clock at the pin
# plus the block's mean insertion delay at the corner timed. The session
# must set clock_insertion (clock name to ns) before this file is read, as
# each corner's insertion file of the views does.
if {![info exists clock_insertion]} {
    error "integration_shift.sdc: set clock_insertion first (the views' insertion file of the corner)"
}
set scan_insertion [dict get $clock_insertion clk_scan]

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

# Every clock mux passes clk_scan, every regional gate is open through its
# test enable, and every scan flop takes its scan input
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ============================================================================
# Derates
# ============================================================================

# None here: the block's Liberty models already hold its 5% derates on cells
# and wires and the 10% on its SRAMs, so the block's arcs must not be
# derated again

# ============================================================================
# Resets
# ============================================================================

# In test mode the resets reach the registers straight, past their
# synchronizers, and stay released while the chains shift. They are bounded
# like asynchronous inputs, to half the period because some registers take
# the falling edge.
set reset_names {rst_core_n rst_adc_n rst_mac_n}
set reset_ports [get_ports $reset_names]

set_max_delay [expr {$scan_period / 2.0}] -ignore_clock_latency -from $reset_ports

# Removal does not apply to a reset that is static while shifting
set_false_path -hold -from $reset_ports

# The resets count from the clk_scan edge at the registers, so that the
# synchronizer inputs that they reach have a clocked start. The bound above
# holds in place of a budget.
set_input_delay -clock clk_scan $scan_insertion $reset_ports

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

set_input_delay  -clock clk_scan -max [expr {18.0 + $scan_insertion}] $inputs
set_input_delay  -clock clk_scan -min [expr {0.0 + $scan_insertion}]  $inputs
set_output_delay -clock clk_scan -max [expr {18.0 - $scan_insertion}] $outputs
set_output_delay -clock clk_scan -min [expr {0.0 - $scan_insertion}]  $outputs
