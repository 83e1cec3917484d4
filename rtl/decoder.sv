// ============================================================================
// decoder.sv : SFD search, data demodulation and PHR and PSDU decoding
// ============================================================================

module decoder (
    input  logic               clk_north,
    input  logic               clk_south,
    input  logic               rst_n,

    // Sequencer
    input  logic               sfd_start,
    input  logic [11:0]        sfd_first_symbol,
    input  logic [13:0]        sfd_span,
    input  logic [31:0]        rx_word0,
    input  logic [9:0]         data_tap,
    input  logic               reception_stop,
    output logic               sfd_found,
    output logic [11:0]        sfd_symbol,
    output logic signed [7:0]  timing_offset,
    input  logic               data_grant,
    output logic               decode_done,
    output logic [7:0]         decode_status,
    output logic [12:0]        phr_bits,
    output logic [9:0]         psdu_length,

    // Ingress
    input  logic               sample_valid,
    input  logic [31:0]        sample_word,
    input  logic [59:0]        sample_i,
    input  logic [59:0]        sample_q,
    input  logic signed [15:0] frequency,
    output logic               frequency_adjust,
    output logic signed [15:0] frequency_adjust_delta,
    output logic [31:0]        frequency_adjust_word,

    // Staged configuration
    input  logic               config_load,
    input  logic [253:0]       staged_code,
    input  logic [31:0]        staged_sfd_pattern,
    input  logic [3:0]         staged_sfd_length,
    input  logic [7:0]         staged_sfd_timeout,
    input  logic               staged_control_carrier_tracking,
    input  logic               staged_control_timing_tracking,
    input  logic               staged_control_sts_present,
    input  logic [3:0]         staged_tracking_step,
    input  logic [5:0]         staged_sts_blocks,
    input  logic [14:0]        staged_scrambler_seed,
    input  logic [9:0]         staged_psdu_limit,
    input  logic [3:0]         staged_scaling_demodulator_shift,

    // PSDU buffer port 0
    output logic               psdu_write_enable,
    output logic [9:0]         psdu_write_address,
    output logic [7:0]         psdu_write_data
);

    // Both halves are gated from one enable, so these cross synchronously
    logic              search_failed;
    logic              soft_valid;
    logic signed [3:0] soft_l0;
    logic signed [3:0] soft_l1;
    logic              data_stop;

    logic [253:0]      cfg_code;
    logic [31:0]       cfg_sfd_pattern;
    logic [3:0]        cfg_sfd_length;
    logic [7:0]        cfg_sfd_timeout;
    logic              cfg_control_carrier_tracking;
    logic              cfg_control_timing_tracking;
    logic              cfg_control_sts_present;
    logic [3:0]        cfg_tracking_step;
    logic [5:0]        cfg_sts_blocks;
    logic [14:0]       cfg_scrambler_seed;
    logic [9:0]        cfg_psdu_limit;
    logic [3:0]        cfg_scaling_demodulator_shift;

    // Working copies, one in each half
    config_copy #(
        .WIDTH       (330),
        .RESET_VALUE ({254'd0, 32'h0000_0000, 4'h8, 8'h40, 1'b0, 1'b0, 1'b1, 4'h1, 6'h04,
                       15'h7FFF, 4'h0})
    ) u_south_config (
        .clk     (clk_south),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  ({staged_code, staged_sfd_pattern, staged_sfd_length, staged_sfd_timeout,
                   staged_control_carrier_tracking, staged_control_timing_tracking,
                   staged_control_sts_present, staged_tracking_step, staged_sts_blocks,
                   staged_scrambler_seed, staged_scaling_demodulator_shift}),
        .working ({cfg_code, cfg_sfd_pattern, cfg_sfd_length, cfg_sfd_timeout,
                   cfg_control_carrier_tracking, cfg_control_timing_tracking,
                   cfg_control_sts_present, cfg_tracking_step, cfg_sts_blocks,
                   cfg_scrambler_seed, cfg_scaling_demodulator_shift})
    );

    config_copy #(
        .WIDTH       (10),
        .RESET_VALUE (10'h3FF)
    ) u_north_config (
        .clk     (clk_north),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  (staged_psdu_limit),
        .working (cfg_psdu_limit)
    );

    decoder_south u_south (
        .clk                           (clk_south),
        .rst_n                         (rst_n),
        .sfd_start                     (sfd_start),
        .sfd_first_symbol              (sfd_first_symbol),
        .sfd_span                      (sfd_span),
        .rx_word0                      (rx_word0),
        .data_tap                      (data_tap),
        .reception_stop                (reception_stop),
        .sfd_found                     (sfd_found),
        .sfd_symbol                    (sfd_symbol),
        .timing_offset                 (timing_offset),
        .sample_valid                  (sample_valid),
        .sample_word                   (sample_word),
        .sample_i                      (sample_i),
        .sample_q                      (sample_q),
        .frequency                     (frequency),
        .frequency_adjust              (frequency_adjust),
        .frequency_adjust_delta        (frequency_adjust_delta),
        .frequency_adjust_word         (frequency_adjust_word),
        .cfg_code                      (cfg_code),
        .cfg_sfd_pattern               (cfg_sfd_pattern),
        .cfg_sfd_length                (cfg_sfd_length),
        .cfg_sfd_timeout               (cfg_sfd_timeout),
        .cfg_control_carrier_tracking  (cfg_control_carrier_tracking),
        .cfg_control_timing_tracking   (cfg_control_timing_tracking),
        .cfg_control_sts_present       (cfg_control_sts_present),
        .cfg_tracking_step             (cfg_tracking_step),
        .cfg_sts_blocks                (cfg_sts_blocks),
        .cfg_scrambler_seed            (cfg_scrambler_seed),
        .cfg_scaling_demodulator_shift (cfg_scaling_demodulator_shift),
        .data_stop                     (data_stop),
        .search_failed                 (search_failed),
        .soft_valid                    (soft_valid),
        .soft_l0                       (soft_l0),
        .soft_l1                       (soft_l1)
    );

    decoder_north u_north (
        .clk                (clk_north),
        .rst_n              (rst_n),
        .sfd_start          (sfd_start),
        .reception_stop     (reception_stop),
        .data_grant         (data_grant),
        .decode_done        (decode_done),
        .decode_status      (decode_status),
        .phr_bits           (phr_bits),
        .psdu_length        (psdu_length),
        .cfg_psdu_limit     (cfg_psdu_limit),
        .search_failed      (search_failed),
        .soft_valid         (soft_valid),
        .soft_l0            (soft_l0),
        .soft_l1            (soft_l1),
        .data_stop          (data_stop),
        .psdu_write_enable  (psdu_write_enable),
        .psdu_write_address (psdu_write_address),
        .psdu_write_data    (psdu_write_data)
    );

endmodule
