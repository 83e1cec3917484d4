// ============================================================================
// host_link.sv : host streams, FIFOs, parser and report builder
// ============================================================================

module host_link (
    // Core side, ungated and report region
    input  logic         clk,
    input  logic         report_clk,
    input  logic         rst_n,

    // MAC side
    input  logic         clk_mac,
    input  logic         rst_mac_n,
    input  logic         host_in_valid,
    input  logic [31:0]  host_in_data,
    input  logic         host_in_last,
    output logic         host_in_ready,
    output logic         host_out_valid,
    output logic [31:0]  host_out_data,
    output logic         host_out_last,
    input  logic         host_out_ready,

    // Configuration
    output logic         config_write_enable,
    output logic [5:0]   config_write_address,
    output logic [31:0]  config_write_data,
    output logic         config_commit,
    output logic         config_discard,
    output logic         config_access,
    output logic [6:0]   config_read_address,
    input  logic [31:0]  config_read_data,

    // Sequencer
    output logic         rx_start_request,
    output logic [31:0]  rx_start_word,
    output logic         rx_stop_request,
    input  logic         report_start,
    input  logic [7:0]   report_status,
    input  logic [31:0]  report_word0,
    input  logic [31:0]  report_time,
    input  logic [7:0]   report_fraction,
    input  logic [5:0]   report_gain,
    input  logic [10:0]  report_symbols,
    input  logic [9:0]   report_first_tap,
    input  logic [9:0]   report_peak_tap,
    input  logic [16:0]  report_peak_magnitude,
    input  logic [16:0]  report_noise,
    input  logic [7:0]   report_lag_first,
    input  logic [15:0]  report_lag_magnitude,
    input  logic [15:0]  report_frequency,
    input  logic [15:0]  report_attempts,
    input  logic [31:0]  report_word0_time,
    input  logic         report_window_valid,
    input  logic         report_whole_cir,
    input  logic         report_frame,
    input  logic [12:0]  report_phr,
    input  logic [9:0]   report_psdu_length,
    output logic         report_cir_done,
    output logic         frame_released,
    output logic         response_request,
    output logic         report_busy,

    // Bank read bus
    output logic         bank_read_enable,
    output logic [7:0]   bank_read_address,
    input  logic [319:0] bank_read_data,

    // PSDU buffer port 1
    output logic         psdu_read_enable,
    output logic [9:0]   psdu_read_address,
    input  logic [7:0]   psdu_read_data
);

    logic        inbound_write_enable;
    logic [33:0] inbound_write_data;
    logic        inbound_write_ready;
    logic        inbound_read_enable;
    logic        inbound_read_valid;
    logic [33:0] inbound_read_data;
    logic        inbound_mac_reset;

    logic        outbound_write_enable;
    logic [32:0] outbound_write_data;
    logic [4:0]  outbound_write_free;
    logic        outbound_mac_reset;
    logic        outbound_read_enable;
    logic        outbound_read_valid;
    logic [32:0] outbound_read_data;
    logic        outbound_core_reset;

    logic        response_valid;
    logic [15:0] response_address;
    logic [31:0] response_data;
    logic        response_taken;

    // ------------------------------------------------------------------------
    // MAC side
    // ------------------------------------------------------------------------

    host_mac_side u_mac_side (
        .clk                  (clk_mac),
        .rst_n                (rst_mac_n),
        .host_in_valid        (host_in_valid),
        .host_in_data         (host_in_data),
        .host_in_last         (host_in_last),
        .host_in_ready        (host_in_ready),
        .host_out_valid       (host_out_valid),
        .host_out_data        (host_out_data),
        .host_out_last        (host_out_last),
        .host_out_ready       (host_out_ready),
        .inbound_write_enable (inbound_write_enable),
        .inbound_write_data   (inbound_write_data),
        .inbound_write_ready  (inbound_write_ready),
        .outbound_read_enable (outbound_read_enable),
        .outbound_read_valid  (outbound_read_valid),
        .outbound_read_data   (outbound_read_data),
        .outbound_core_reset  (outbound_core_reset)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // Host words wait through a core reset and are parsed after it
    async_fifo #(
        .WIDTH             (34),
        .ADDRESS_BITS      (4),
        .READ_RESET_CLEARS (1'b0)
    ) u_inbound_fifo (
        .write_clk    (clk_mac),
        .storage_clk  (clk_mac),
        .write_rst_n  (rst_mac_n),
        .write_enable (inbound_write_enable),
        .write_data   (inbound_write_data),
        .write_ready  (inbound_write_ready),
        .write_free   (),
        .write_clear  (),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_enable  (inbound_read_enable),
        .read_valid   (inbound_read_valid),
        .read_data    (inbound_read_data),
        .read_clear   (inbound_mac_reset)
    );

    async_fifo #(
        .WIDTH        (33),
        .ADDRESS_BITS (4)
    ) u_outbound_fifo (
        .write_clk    (clk),
        .storage_clk  (report_clk),
        .write_rst_n  (rst_n),
        .write_enable (outbound_write_enable),
        .write_data   (outbound_write_data),
        .write_ready  (),
        .write_free   (outbound_write_free),
        .write_clear  (outbound_mac_reset),
        .read_clk     (clk_mac),
        .read_rst_n   (rst_mac_n),
        .read_enable  (outbound_read_enable),
        .read_valid   (outbound_read_valid),
        .read_data    (outbound_read_data),
        .read_clear   (outbound_core_reset)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    host_parser u_parser (
        .clk                  (clk),
        .rst_n                (rst_n),
        .inbound_valid        (inbound_read_valid),
        .inbound_data         (inbound_read_data),
        .inbound_read         (inbound_read_enable),
        .mac_reset            (inbound_mac_reset),
        .config_write_enable  (config_write_enable),
        .config_write_address (config_write_address),
        .config_write_data    (config_write_data),
        .config_commit        (config_commit),
        .config_discard       (config_discard),
        .config_access        (config_access),
        .config_read_address  (config_read_address),
        .config_read_data     (config_read_data),
        .rx_start_request     (rx_start_request),
        .rx_start_word        (rx_start_word),
        .rx_stop_request      (rx_stop_request),
        .response_valid       (response_valid),
        .response_address     (response_address),
        .response_data        (response_data),
        .response_request     (response_request),
        .response_taken       (response_taken)
    );

    // Report, frame and read-data words are built on the report region's clock
    report_builder u_builder (
        .clk                   (report_clk),
        .rst_n                 (rst_n),
        .mac_reset             (outbound_mac_reset),
        .outbound_write        (outbound_write_enable),
        .outbound_data         (outbound_write_data),
        .outbound_free         (outbound_write_free),
        .report_start          (report_start),
        .report_status         (report_status),
        .report_word0          (report_word0),
        .report_time           (report_time),
        .report_fraction       (report_fraction),
        .report_gain           (report_gain),
        .report_symbols        (report_symbols),
        .report_first_tap      (report_first_tap),
        .report_peak_tap       (report_peak_tap),
        .report_peak_magnitude (report_peak_magnitude),
        .report_noise          (report_noise),
        .report_lag_first      (report_lag_first),
        .report_lag_magnitude  (report_lag_magnitude),
        .report_frequency      (report_frequency),
        .report_attempts       (report_attempts),
        .report_word0_time     (report_word0_time),
        .report_window_valid   (report_window_valid),
        .report_whole_cir      (report_whole_cir),
        .report_frame          (report_frame),
        .report_phr            (report_phr),
        .report_psdu_length    (report_psdu_length),
        .report_cir_done       (report_cir_done),
        .frame_released        (frame_released),
        .busy                  (report_busy),
        .bank_read_enable      (bank_read_enable),
        .bank_read_address     (bank_read_address),
        .bank_read_data        (bank_read_data),
        .psdu_read_enable      (psdu_read_enable),
        .psdu_read_address     (psdu_read_address),
        .psdu_read_data        (psdu_read_data),
        .response_valid        (response_valid),
        .response_address      (response_address),
        .response_data         (response_data),
        .response_taken        (response_taken)
    );

endmodule
