// ============================================================================
// danburite_rxb.sv : HRP UWB ranging receive baseband, top level
// ============================================================================

module danburite_rxb #(
    parameter int LANES = 64
) (
    // ADC interface
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [59:0] adc_i,
    input  logic [59:0] adc_q,
    output logic [5:0]  agc_gain,

    // Core clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // Host link
    input  logic        clk_mac,
    input  logic        rst_mac_n,
    input  logic        host_in_valid,
    input  logic [31:0] host_in_data,
    input  logic        host_in_last,
    output logic        host_in_ready,
    output logic        host_out_valid,
    output logic [31:0] host_out_data,
    output logic        host_out_last,
    input  logic        host_out_ready,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        clk_scan,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Chains are stitched after placement; the RTL has no scan path
    assign scan_out = 16'h0000;

endmodule
