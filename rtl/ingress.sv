// ============================================================================
// ingress.sv : ADC samples into the core clock, cleaned and derotated
// ============================================================================

module ingress (
    // ADC side
    input  logic               clk_adc,
    input  logic               rst_adc_n,
    input  logic [59:0]        adc_i,
    input  logic [59:0]        adc_q,

    // Core side, ungated and region clocks
    input  logic               clk,
    input  logic               clk_gated,
    input  logic               rst_n,

    // Staged configuration
    input  logic               config_load,
    input  logic               staged_adc_phase,
    input  logic               staged_control_automatic_gain,
    input  logic [5:0]         staged_gain_manual,
    input  logic [7:0]         staged_gain_step_down,
    input  logic [7:0]         staged_gain_step_up,
    input  logic [15:0]        staged_gain_window_low,
    input  logic [15:0]        staged_gain_window_high,
    input  logic [15:0]        staged_frequency,

    // Sequencer
    input  logic               clock_on,
    output logic               timebase_valid,
    output logic [31:0]        timebase,
    input  logic [31:0]        rx_word0,
    input  logic               derotator_load,
    input  logic               gain_run,
    input  logic               gain_freeze,
    input  logic [31:0]        core_time,
    output logic               gain_step,
    output logic               ingress_restart,
    output logic [31:0]        word0_time,
    output logic signed [15:0] frequency,

    // Decoder
    input  logic               frequency_adjust,
    input  logic signed [15:0] frequency_adjust_delta,
    input  logic [31:0]        frequency_adjust_word,

    // Sample stream
    output logic               sample_valid,
    output logic [31:0]        sample_word,
    output logic [59:0]        sample_i,
    output logic [59:0]        sample_q,

    // Front end
    output logic [5:0]         agc_gain
);

    logic        capture_valid;
    logic [3:0]  capture_count;
    logic [59:0] capture_i;
    logic [59:0] capture_q;
    logic [59:0] converted_i;
    logic [59:0] converted_q;
    logic        raw_valid;
    logic [31:0] raw_word;
    logic [59:0] raw_i;
    logic [59:0] raw_q;
    logic        clean_valid;
    logic [31:0] clean_word;
    logic [59:0] clean_i;
    logic [59:0] clean_q;
    logic        restart;
    logic        word0_armed;
    logic        derotated_valid;
    logic [2:0]  run_count;

    logic               cfg_adc_phase;
    logic               cfg_control_automatic_gain;
    logic [5:0]         cfg_gain_manual;
    logic [7:0]         cfg_gain_step_down;
    logic [7:0]         cfg_gain_step_up;
    logic [15:0]        cfg_gain_window_low;
    logic [15:0]        cfg_gain_window_high;
    logic signed [15:0] cfg_frequency;

    // Working copies
    // The phase choice serves the ungated lock of the FIFO, the rest the
    // gated datapath.
    config_copy #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_lock_config (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  (staged_adc_phase),
        .working (cfg_adc_phase)
    );

    config_copy #(
        .WIDTH       (71),
        .RESET_VALUE ({1'b1, 6'h20, 8'h02, 8'h01, 16'h1900, 16'h3C00, 16'h0000})
    ) u_datapath_config (
        .clk     (clk_gated),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  ({staged_control_automatic_gain, staged_gain_manual, staged_gain_step_down,
                   staged_gain_step_up, staged_gain_window_low, staged_gain_window_high,
                   staged_frequency}),
        .working ({cfg_control_automatic_gain, cfg_gain_manual, cfg_gain_step_down,
                   cfg_gain_step_up, cfg_gain_window_low, cfg_gain_window_high,
                   cfg_frequency})
    );

    // ADC side
    ingress_capture u_capture (
        .clk_adc       (clk_adc),
        .rst_adc_n     (rst_adc_n),
        .rst_core_n    (rst_n),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
        .capture_valid (capture_valid),
        .capture_count (capture_count),
        .capture_i     (capture_i),
        .capture_q     (capture_q)
    );

    // Sample format
    // The ADC delivers offset binary. Inverting the top bit of each of the
    // ten samples a word gives two's complement, ahead of the FIFO so that
    // the input budget at the ADC pins stays as it was.
    localparam logic [59:0] SAMPLE_SIGN = {10{6'b100000}};

    assign converted_i = capture_i ^ SAMPLE_SIGN;
    assign converted_q = capture_q ^ SAMPLE_SIGN;

    // Crossing, fixed latency
    ingress_fifo u_fifo (
        .clk_adc        (clk_adc),
        .rst_adc_n      (rst_adc_n),
        .capture_valid  (capture_valid),
        .capture_count  (capture_count),
        .capture_i      (converted_i),
        .capture_q      (converted_q),
        .clk            (clk),
        .clk_gated      (clk_gated),
        .rst_n          (rst_n),
        .cfg_adc_phase  (cfg_adc_phase),
        .clock_on       (clock_on),
        .timebase       (timebase),
        .timebase_valid (timebase_valid),
        .read_valid     (raw_valid),
        .read_word      (raw_word),
        .read_i         (raw_i),
        .read_q         (raw_q),
        .restart        (restart)
    );

    assign ingress_restart = restart;

    // DC removal
    dc_removal u_dc_removal (
        .clk       (clk_gated),
        .rst_n     (rst_n),
        .rx_word0  (rx_word0),
        .gain_step (gain_step),
        .in_valid  (raw_valid),
        .in_word   (raw_word),
        .in_i      (raw_i),
        .in_q      (raw_q),
        .out_valid (clean_valid),
        .out_word  (clean_word),
        .out_i     (clean_i),
        .out_q     (clean_q)
    );

    // Derotation
    derotator u_derotator (
        .clk                    (clk_gated),
        .rst_n                  (rst_n),
        .next_valid             (raw_valid),
        .next_word              (raw_word),
        .in_valid               (clean_valid),
        .in_word                (clean_word),
        .in_i                   (clean_i),
        .in_q                   (clean_q),
        .derotator_load         (derotator_load),
        .rx_word0               (rx_word0),
        .cfg_frequency          (cfg_frequency),
        .frequency_adjust       (frequency_adjust),
        .frequency_adjust_delta (frequency_adjust_delta),
        .frequency_adjust_word  (frequency_adjust_word),
        .restart                (restart),
        .frequency              (frequency),
        .out_valid              (derotated_valid),
        .out_word               (sample_word),
        .out_i                  (sample_i),
        .out_q                  (sample_q)
    );

    // Output held back until the region's clock has run through the pipeline
    // The gated registers keep the words of the last reception while the
    // region is stopped, and the first five edges after a start push them out.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_count <= 3'd0;
        end else if (!clock_on) begin
            run_count <= 3'd0;
        end else if (run_count != 3'd5) begin
            run_count <= run_count + 3'd1;
        end
    end

    assign sample_valid = derotated_valid & (run_count == 3'd5);

    // Gain, windows counted from W0
    gain_loop u_gain_loop (
        .clk                        (clk_gated),
        .rst_n                      (rst_n),
        .in_valid                   (raw_valid),
        .in_position                (raw_word[7:0] - rx_word0[7:0]),
        .in_i                       (raw_i),
        .in_q                       (raw_q),
        .cfg_control_automatic_gain (cfg_control_automatic_gain),
        .cfg_gain_manual            (cfg_gain_manual),
        .cfg_gain_step_down         (cfg_gain_step_down),
        .cfg_gain_step_up           (cfg_gain_step_up),
        .cfg_gain_window_low        (cfg_gain_window_low),
        .cfg_gain_window_high       (cfg_gain_window_high),
        .gain_run                   (gain_run),
        .gain_freeze                (gain_freeze),
        .agc_gain                   (agc_gain),
        .gain_step                  (gain_step)
    );

    // Core time of word W0 at the derotator output
    always_ff @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            word0_armed <= 1'b0;
            word0_time  <= 32'd0;
        end else if (derotator_load) begin
            word0_armed <= 1'b1;
        end else if (word0_armed && sample_valid && (sample_word == rx_word0)) begin
            word0_armed <= 1'b0;
            word0_time  <= core_time;
        end
    end

endmodule
