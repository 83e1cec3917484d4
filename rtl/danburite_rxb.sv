// ============================================================================
// danburite_rxb.sv : HRP UWB ranging receive baseband, top level
// ============================================================================

module danburite_rxb #(
    parameter int LANES = 32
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

    // ========================================================================
    // Signals
    // ========================================================================

    // Clocks and resets
    logic         core_clk;
    logic         adc_clk;
    logic         mac_clk;
    logic         core_rst_n;
    logic         adc_rst_n;
    logic         mac_rst_n;
    logic         accumulator_clk;
    logic         correlator_north_clk;
    logic         correlator_south_clk;
    logic         sts_clk;
    logic         leading_edge_clk;
    logic         decoder_north_clk;
    logic         decoder_south_clk;
    logic         configuration_clk;
    logic         report_clk;

    // Region enables and bank owners
    logic         enable_accumulator;
    logic         enable_correlator_north;
    logic         enable_correlator_south;
    logic         enable_sts;
    logic         enable_leading_edge;
    logic         enable_decoder_north;
    logic         enable_decoder_south;
    logic         enable_configuration;
    logic         enable_report;
    logic         ingress_clock_on;
    logic [1:0]   port1_owner;
    logic         port0_owner;
    logic         reception_stop;
    logic [31:0]  core_time;

    // Staged configuration
    logic         staged_control_automatic_gain;
    logic         staged_control_sts_present;
    logic         staged_control_carrier_tracking;
    logic         staged_control_timing_tracking;
    logic         staged_control_whole_cir;
    logic [10:0]  staged_acquisition_symbols;
    logic [7:0]   staged_acquisition_settling;
    logic [7:0]   staged_acquisition_attempts;
    logic [5:0]   staged_gain_manual;
    logic [7:0]   staged_gain_step_down;
    logic [7:0]   staged_gain_step_up;
    logic [15:0]  staged_gain_window_low;
    logic [15:0]  staged_gain_window_high;
    logic [15:0]  staged_frequency;
    logic [3:0]   staged_tracking_step;
    logic [2:0]   staged_scaling_cir_shift;
    logic [2:0]   staged_scaling_sts_shift;
    logic [3:0]   staged_scaling_demodulator_shift;
    logic [7:0]   staged_detection_multiplier;
    logic [7:0]   staged_detection_first_path_multiplier;
    logic [15:0]  staged_detection_floor;
    logic [3:0]   staged_sfd_length;
    logic [7:0]   staged_sfd_timeout;
    logic [31:0]  staged_sfd_pattern;
    logic [5:0]   staged_sts_blocks;
    logic [7:0]   staged_sts_ratio;
    logic [7:0]   staged_sts_tolerance;
    logic [16:0]  staged_sts_minimum;
    logic [14:0]  staged_scrambler_seed;
    logic [9:0]   staged_psdu_limit;
    logic         staged_adc_phase;
    logic [253:0] staged_code;
    logic [127:0] staged_sts_key;
    logic [127:0] staged_sts_counter;
    logic         config_load;

    // Working copy of the correlator
    logic [253:0] cfg_code;
    logic [2:0]   cfg_scaling_cir_shift;
    logic [2:0]   cfg_scaling_sts_shift;

    // Host link to configuration and sequencer
    logic         config_write_enable;
    logic [5:0]   config_write_address;
    logic [31:0]  config_write_data;
    logic         config_commit;
    logic         config_discard;
    logic         config_access;
    logic [6:0]   config_read_address;
    logic [31:0]  config_read_data;
    logic         rx_start_request;
    logic [31:0]  rx_start_word;
    logic         rx_stop_request;
    logic         response_request;
    logic         report_busy;

    // Sample stream
    logic         sample_valid;
    logic [31:0]  sample_word;
    logic [59:0]  sample_i;
    logic [59:0]  sample_q;

    // Ingress control
    logic         timebase_valid;
    logic [31:0]  timebase;
    logic [31:0]  rx_word0;
    logic         derotator_load;
    logic         gain_run;
    logic         gain_freeze;
    logic         gain_step;
    logic         ingress_restart;
    logic [31:0]  word0_time;
    logic [15:0]  frequency;
    logic         frequency_adjust;
    logic [15:0]  frequency_adjust_delta;
    logic [31:0]  frequency_adjust_word;

    // Accumulator control
    logic         accumulate_start;
    logic [10:0]  accumulate_symbol;
    logic [10:0]  accumulate_count;
    logic         accumulate_restart;
    logic         accumulate_done;
    logic [11:0]  accumulate_last_symbol;
    logic [10:0]  accumulate_taken;

    // Correlator and STS generator control
    logic         correlate_start;
    logic [3:0]   correlate_rotation;
    logic         correlate_done;
    logic         lags_start;
    logic [34:0]  lags_first_sample;
    logic [12:0]  lags_pulses;
    logic         lags_done;
    logic         lags_write;
    logic         lags_written;
    logic         sts_start;
    logic [5:0]   sts_blocks;
    logic [127:0] sts_block;
    logic         sts_block_valid;
    logic         sts_block_ready;

    // Leading edge control and results
    logic         edge_start_cir;
    logic         edge_start_lags;
    logic         edge_start_divide;
    logic         edge_done;
    logic         edge_detected;
    logic [9:0]   edge_peak_tap;
    logic [9:0]   edge_first_tap;
    logic [16:0]  edge_peak_magnitude;
    logic [16:0]  edge_noise;
    logic [6:0]   edge_lag_first;
    logic [16:0]  edge_lag_peak_magnitude;
    logic         edge_sts_ok;
    logic [7:0]   edge_fraction;

    // Decoder control and results
    logic         sfd_start;
    logic [11:0]  sfd_first_symbol;
    logic [13:0]  sfd_span;
    logic [9:0]   data_tap;
    logic         data_grant;
    logic         sfd_found;
    logic [11:0]  sfd_symbol;
    logic [7:0]   timing_offset;
    logic         decode_done;
    logic [7:0]   decode_status;
    logic [12:0]  phr_bits;
    logic [9:0]   psdu_length;

    // Report
    logic         report_start;
    logic [7:0]   report_status;
    logic [31:0]  report_word0;
    logic [31:0]  report_time;
    logic [7:0]   report_fraction;
    logic [5:0]   report_gain;
    logic [10:0]  report_symbols;
    logic [9:0]   report_first_tap;
    logic [9:0]   report_peak_tap;
    logic [16:0]  report_peak_magnitude;
    logic [16:0]  report_noise;
    logic [7:0]   report_lag_first;
    logic [15:0]  report_lag_magnitude;
    logic [15:0]  report_frequency;
    logic [15:0]  report_attempts;
    logic [31:0]  report_word0_time;
    logic         report_window_valid;
    logic         report_whole_cir;
    logic         report_frame;
    logic [12:0]  report_phr;
    logic [9:0]   report_psdu_length;
    logic         report_cir_done;
    logic         frame_released;

    // Bank buses
    logic         correlator_read_enable;
    logic [7:0]   correlator_read_address;
    logic         edge_read_enable;
    logic [7:0]   edge_read_address;
    logic         host_read_enable;
    logic [7:0]   host_read_address;
    logic [319:0] bank_read_data;
    logic [9:0]   bank_write_enable;
    logic [79:0]  bank_write_address;
    logic [319:0] bank_write_data;
    logic [9:0]   bank_sram_write_enable;
    logic [79:0]  bank_sram_write_address;
    logic [319:0] bank_sram_write_data;
    logic [9:0]   bank_sram_read_enable;
    logic [79:0]  bank_sram_read_address;
    logic [319:0] bank_sram_read_data;

    // PSDU buffer
    logic         psdu_write_enable;
    logic [9:0]   psdu_write_address;
    logic [7:0]   psdu_write_data;
    logic         psdu_read_enable;
    logic [9:0]   psdu_read_address;
    logic [7:0]   psdu_read_data;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    clock_mux u_clock_mux_core (
        .functional_clk (clk_core),
        .scan_clk       (clk_scan),
        .test_mode      (test_mode),
        .clk            (core_clk)
    );

    clock_mux u_clock_mux_adc (
        .functional_clk (clk_adc),
        .scan_clk       (clk_scan),
        .test_mode      (test_mode),
        .clk            (adc_clk)
    );

    clock_mux u_clock_mux_mac (
        .functional_clk (clk_mac),
        .scan_clk       (clk_scan),
        .test_mode      (test_mode),
        .clk            (mac_clk)
    );

    reset_sync u_reset_core (
        .clk        (core_clk),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_reset_adc (
        .clk        (adc_clk),
        .rst_n      (rst_adc_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_rst_n)
    );

    reset_sync u_reset_mac (
        .clk        (mac_clk),
        .rst_n      (rst_mac_n),
        .test_mode  (test_mode),
        .rst_sync_n (mac_rst_n)
    );

    // ========================================================================
    // Regional clock gates
    // ========================================================================

    clock_gate u_gate_accumulator (
        .clk         (core_clk),
        .enable      (enable_accumulator),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    clock_gate u_gate_correlator_north (
        .clk         (core_clk),
        .enable      (enable_correlator_north),
        .test_enable (scan_en),
        .gated_clk   (correlator_north_clk)
    );

    clock_gate u_gate_correlator_south (
        .clk         (core_clk),
        .enable      (enable_correlator_south),
        .test_enable (scan_en),
        .gated_clk   (correlator_south_clk)
    );

    clock_gate u_gate_sts (
        .clk         (core_clk),
        .enable      (enable_sts),
        .test_enable (scan_en),
        .gated_clk   (sts_clk)
    );

    clock_gate u_gate_leading_edge (
        .clk         (core_clk),
        .enable      (enable_leading_edge),
        .test_enable (scan_en),
        .gated_clk   (leading_edge_clk)
    );

    clock_gate u_gate_decoder_north (
        .clk         (core_clk),
        .enable      (enable_decoder_north),
        .test_enable (scan_en),
        .gated_clk   (decoder_north_clk)
    );

    clock_gate u_gate_decoder_south (
        .clk         (core_clk),
        .enable      (enable_decoder_south),
        .test_enable (scan_en),
        .gated_clk   (decoder_south_clk)
    );

    clock_gate u_gate_configuration (
        .clk         (core_clk),
        .enable      (enable_configuration),
        .test_enable (scan_en),
        .gated_clk   (configuration_clk)
    );

    clock_gate u_gate_report (
        .clk         (core_clk),
        .enable      (enable_report),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    // ========================================================================
    // Ingress
    // ========================================================================

    ingress u_ingress (
        .clk_adc                       (adc_clk),
        .rst_adc_n                     (adc_rst_n),
        .adc_i                         (adc_i),
        .adc_q                         (adc_q),
        .clk                           (core_clk),
        .clk_gated                     (accumulator_clk),
        .rst_n                         (core_rst_n),
        .config_load                   (config_load),
        .staged_adc_phase              (staged_adc_phase),
        .staged_control_automatic_gain (staged_control_automatic_gain),
        .staged_gain_manual            (staged_gain_manual),
        .staged_gain_step_down         (staged_gain_step_down),
        .staged_gain_step_up           (staged_gain_step_up),
        .staged_gain_window_low        (staged_gain_window_low),
        .staged_gain_window_high       (staged_gain_window_high),
        .staged_frequency              (staged_frequency),
        .clock_on                      (ingress_clock_on),
        .timebase_valid                (timebase_valid),
        .timebase                      (timebase),
        .rx_word0                      (rx_word0),
        .derotator_load                (derotator_load),
        .gain_run                      (gain_run),
        .gain_freeze                   (gain_freeze),
        .core_time                     (core_time),
        .gain_step                     (gain_step),
        .ingress_restart               (ingress_restart),
        .word0_time                    (word0_time),
        .frequency                     (frequency),
        .frequency_adjust              (frequency_adjust),
        .frequency_adjust_delta        (frequency_adjust_delta),
        .frequency_adjust_word         (frequency_adjust_word),
        .sample_valid                  (sample_valid),
        .sample_word                   (sample_word),
        .sample_i                      (sample_i),
        .sample_q                      (sample_q),
        .agc_gain                      (agc_gain)
    );

    // ========================================================================
    // Accumulator and banks
    // ========================================================================

    accumulator u_accumulator (
        .clk                     (accumulator_clk),
        .rst_n                   (core_rst_n),
        .sample_valid            (sample_valid),
        .sample_word             (sample_word),
        .sample_i                (sample_i),
        .sample_q                (sample_q),
        .rx_word0                (rx_word0),
        .accumulate_start        (accumulate_start),
        .accumulate_symbol       (accumulate_symbol),
        .accumulate_count        (accumulate_count),
        .accumulate_restart      (accumulate_restart),
        .reception_stop          (reception_stop),
        .accumulate_done         (accumulate_done),
        .accumulate_last_symbol  (accumulate_last_symbol),
        .accumulate_taken        (accumulate_taken),
        .port1_owner             (port1_owner),
        .port0_owner             (port0_owner),
        .correlator_read_enable  (correlator_read_enable),
        .correlator_read_address (correlator_read_address),
        .edge_read_enable        (edge_read_enable),
        .edge_read_address       (edge_read_address),
        .host_read_enable        (host_read_enable),
        .host_read_address       (host_read_address),
        .bank_read_data          (bank_read_data),
        .bank_write_enable       (bank_write_enable),
        .bank_write_address      (bank_write_address),
        .bank_write_data         (bank_write_data),
        .bank_sram_write_enable  (bank_sram_write_enable),
        .bank_sram_write_address (bank_sram_write_address),
        .bank_sram_write_data    (bank_sram_write_data),
        .bank_sram_read_enable   (bank_sram_read_enable),
        .bank_sram_read_address  (bank_sram_read_address),
        .bank_sram_read_data     (bank_sram_read_data)
    );

    bank_sram u_bank0 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[0]),
        .write_address (bank_sram_write_address[7:0]),
        .write_data    (bank_sram_write_data[31:0]),
        .read_enable   (bank_sram_read_enable[0]),
        .read_address  (bank_sram_read_address[7:0]),
        .read_data     (bank_sram_read_data[31:0])
    );

    bank_sram u_bank1 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[1]),
        .write_address (bank_sram_write_address[15:8]),
        .write_data    (bank_sram_write_data[63:32]),
        .read_enable   (bank_sram_read_enable[1]),
        .read_address  (bank_sram_read_address[15:8]),
        .read_data     (bank_sram_read_data[63:32])
    );

    bank_sram u_bank2 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[2]),
        .write_address (bank_sram_write_address[23:16]),
        .write_data    (bank_sram_write_data[95:64]),
        .read_enable   (bank_sram_read_enable[2]),
        .read_address  (bank_sram_read_address[23:16]),
        .read_data     (bank_sram_read_data[95:64])
    );

    bank_sram u_bank3 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[3]),
        .write_address (bank_sram_write_address[31:24]),
        .write_data    (bank_sram_write_data[127:96]),
        .read_enable   (bank_sram_read_enable[3]),
        .read_address  (bank_sram_read_address[31:24]),
        .read_data     (bank_sram_read_data[127:96])
    );

    bank_sram u_bank4 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[4]),
        .write_address (bank_sram_write_address[39:32]),
        .write_data    (bank_sram_write_data[159:128]),
        .read_enable   (bank_sram_read_enable[4]),
        .read_address  (bank_sram_read_address[39:32]),
        .read_data     (bank_sram_read_data[159:128])
    );

    bank_sram u_bank5 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[5]),
        .write_address (bank_sram_write_address[47:40]),
        .write_data    (bank_sram_write_data[191:160]),
        .read_enable   (bank_sram_read_enable[5]),
        .read_address  (bank_sram_read_address[47:40]),
        .read_data     (bank_sram_read_data[191:160])
    );

    bank_sram u_bank6 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[6]),
        .write_address (bank_sram_write_address[55:48]),
        .write_data    (bank_sram_write_data[223:192]),
        .read_enable   (bank_sram_read_enable[6]),
        .read_address  (bank_sram_read_address[55:48]),
        .read_data     (bank_sram_read_data[223:192])
    );

    bank_sram u_bank7 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[7]),
        .write_address (bank_sram_write_address[63:56]),
        .write_data    (bank_sram_write_data[255:224]),
        .read_enable   (bank_sram_read_enable[7]),
        .read_address  (bank_sram_read_address[63:56]),
        .read_data     (bank_sram_read_data[255:224])
    );

    bank_sram u_bank8 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[8]),
        .write_address (bank_sram_write_address[71:64]),
        .write_data    (bank_sram_write_data[287:256]),
        .read_enable   (bank_sram_read_enable[8]),
        .read_address  (bank_sram_read_address[71:64]),
        .read_data     (bank_sram_read_data[287:256])
    );

    bank_sram u_bank9 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (bank_sram_write_enable[9]),
        .write_address (bank_sram_write_address[79:72]),
        .write_data    (bank_sram_write_data[319:288]),
        .read_enable   (bank_sram_read_enable[9]),
        .read_address  (bank_sram_read_address[79:72]),
        .read_data     (bank_sram_read_data[319:288])
    );

    // ========================================================================
    // Correlator and STS generator
    // ========================================================================

    // Working copy of the correlator's fields, on its north half's clock
    config_copy #(
        .WIDTH       (260),
        .RESET_VALUE ({254'd0, 3'd3, 3'd3})
    ) u_correlator_config (
        .clk     (correlator_north_clk),
        .rst_n   (core_rst_n),
        .load    (config_load),
        .staged  ({staged_code, staged_scaling_cir_shift, staged_scaling_sts_shift}),
        .working ({cfg_code, cfg_scaling_cir_shift, cfg_scaling_sts_shift})
    );

    correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk_north             (correlator_north_clk),
        .clk_south             (correlator_south_clk),
        .rst_n                 (core_rst_n),
        .cfg_code              (cfg_code),
        .cfg_scaling_cir_shift (cfg_scaling_cir_shift),
        .cfg_scaling_sts_shift (cfg_scaling_sts_shift),
        .correlate_start       (correlate_start),
        .correlate_rotation    (correlate_rotation),
        .reception_stop        (reception_stop),
        .correlate_done        (correlate_done),
        .lags_start            (lags_start),
        .lags_first_sample     (lags_first_sample),
        .lags_pulses           (lags_pulses),
        .lags_done             (lags_done),
        .lags_write            (lags_write),
        .lags_written          (lags_written),
        .bank_read_enable      (correlator_read_enable),
        .bank_read_address     (correlator_read_address),
        .bank_read_data        (bank_read_data),
        .bank_write_enable     (bank_write_enable),
        .bank_write_address    (bank_write_address),
        .bank_write_data       (bank_write_data),
        .sample_valid          (sample_valid),
        .sample_word           (sample_word),
        .sample_i              (sample_i),
        .sample_q              (sample_q),
        .sts_block             (sts_block),
        .sts_block_valid       (sts_block_valid),
        .sts_block_ready       (sts_block_ready)
    );

    sts_generator u_sts_generator (
        .clk                (sts_clk),
        .rst_n              (core_rst_n),
        .config_load        (config_load),
        .staged_sts_key     (staged_sts_key),
        .staged_sts_counter (staged_sts_counter),
        .sts_start          (sts_start),
        .sts_blocks         (sts_blocks),
        .sts_block          (sts_block),
        .sts_block_valid    (sts_block_valid),
        .sts_block_ready    (sts_block_ready)
    );

    // ========================================================================
    // Leading edge
    // ========================================================================

    leading_edge #(
        .LANES (LANES)
    ) u_leading_edge (
        .clk                                    (leading_edge_clk),
        .rst_n                                  (core_rst_n),
        .config_load                            (config_load),
        .staged_detection_multiplier            (staged_detection_multiplier),
        .staged_detection_first_path_multiplier (staged_detection_first_path_multiplier),
        .staged_detection_floor                 (staged_detection_floor),
        .staged_sts_ratio                       (staged_sts_ratio),
        .staged_sts_tolerance                   (staged_sts_tolerance),
        .staged_sts_minimum                     (staged_sts_minimum),
        .edge_start_cir                         (edge_start_cir),
        .edge_start_lags                        (edge_start_lags),
        .edge_start_divide                      (edge_start_divide),
        .reception_stop                         (reception_stop),
        .edge_done                              (edge_done),
        .edge_detected                          (edge_detected),
        .edge_peak_tap                          (edge_peak_tap),
        .edge_first_tap                         (edge_first_tap),
        .edge_peak_magnitude                    (edge_peak_magnitude),
        .edge_noise                             (edge_noise),
        .edge_lag_first                         (edge_lag_first),
        .edge_lag_peak_magnitude                (edge_lag_peak_magnitude),
        .edge_sts_ok                            (edge_sts_ok),
        .edge_fraction                          (edge_fraction),
        .bank_read_enable                       (edge_read_enable),
        .bank_read_address                      (edge_read_address),
        .bank_read_data                         (bank_read_data)
    );

    // ========================================================================
    // Decoder and PSDU buffer
    // ========================================================================

    decoder u_decoder (
        .clk_north                        (decoder_north_clk),
        .clk_south                        (decoder_south_clk),
        .rst_n                            (core_rst_n),
        .sfd_start                        (sfd_start),
        .sfd_first_symbol                 (sfd_first_symbol),
        .sfd_span                         (sfd_span),
        .rx_word0                         (rx_word0),
        .data_tap                         (data_tap),
        .reception_stop                   (reception_stop),
        .sfd_found                        (sfd_found),
        .sfd_symbol                       (sfd_symbol),
        .timing_offset                    (timing_offset),
        .data_grant                       (data_grant),
        .decode_done                      (decode_done),
        .decode_status                    (decode_status),
        .phr_bits                         (phr_bits),
        .psdu_length                      (psdu_length),
        .sample_valid                     (sample_valid),
        .sample_word                      (sample_word),
        .sample_i                         (sample_i),
        .sample_q                         (sample_q),
        .frequency                        (frequency),
        .frequency_adjust                 (frequency_adjust),
        .frequency_adjust_delta           (frequency_adjust_delta),
        .frequency_adjust_word            (frequency_adjust_word),
        .config_load                      (config_load),
        .staged_code                      (staged_code),
        .staged_sfd_pattern               (staged_sfd_pattern),
        .staged_sfd_length                (staged_sfd_length),
        .staged_sfd_timeout               (staged_sfd_timeout),
        .staged_control_carrier_tracking  (staged_control_carrier_tracking),
        .staged_control_timing_tracking   (staged_control_timing_tracking),
        .staged_control_sts_present       (staged_control_sts_present),
        .staged_tracking_step             (staged_tracking_step),
        .staged_sts_blocks                (staged_sts_blocks),
        .staged_scrambler_seed            (staged_scrambler_seed),
        .staged_psdu_limit                (staged_psdu_limit),
        .staged_scaling_demodulator_shift (staged_scaling_demodulator_shift),
        .psdu_write_enable                (psdu_write_enable),
        .psdu_write_address               (psdu_write_address),
        .psdu_write_data                  (psdu_write_data)
    );

    psdu_sram u_psdu_buffer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_enable  (psdu_write_enable),
        .write_address (psdu_write_address),
        .write_data    (psdu_write_data),
        .read_enable   (psdu_read_enable),
        .read_address  (psdu_read_address),
        .read_data     (psdu_read_data)
    );

    // ========================================================================
    // Host link, configuration and sequencer
    // ========================================================================

    host_link u_host_link (
        .clk                   (core_clk),
        .report_clk            (report_clk),
        .rst_n                 (core_rst_n),
        .clk_mac               (mac_clk),
        .rst_mac_n             (mac_rst_n),
        .host_in_valid         (host_in_valid),
        .host_in_data          (host_in_data),
        .host_in_last          (host_in_last),
        .host_in_ready         (host_in_ready),
        .host_out_valid        (host_out_valid),
        .host_out_data         (host_out_data),
        .host_out_last         (host_out_last),
        .host_out_ready        (host_out_ready),
        .config_write_enable   (config_write_enable),
        .config_write_address  (config_write_address),
        .config_write_data     (config_write_data),
        .config_commit         (config_commit),
        .config_discard        (config_discard),
        .config_access         (config_access),
        .config_read_address   (config_read_address),
        .config_read_data      (config_read_data),
        .rx_start_request      (rx_start_request),
        .rx_start_word         (rx_start_word),
        .rx_stop_request       (rx_stop_request),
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
        .response_request      (response_request),
        .report_busy           (report_busy),
        .bank_read_enable      (host_read_enable),
        .bank_read_address     (host_read_address),
        .bank_read_data        (bank_read_data),
        .psdu_read_enable      (psdu_read_enable),
        .psdu_read_address     (psdu_read_address),
        .psdu_read_data        (psdu_read_data)
    );

    // The timebase read by the host is the word at the ingress output
    config_registers u_config (
        .clk                                    (configuration_clk),
        .rst_n                                  (core_rst_n),
        .config_write_enable                    (config_write_enable),
        .config_write_address                   (config_write_address),
        .config_write_data                      (config_write_data),
        .config_commit                          (config_commit),
        .config_discard                         (config_discard),
        .config_read_address                    (config_read_address),
        .config_read_data                       (config_read_data),
        .timebase                               (timebase),
        .staged_control_automatic_gain          (staged_control_automatic_gain),
        .staged_control_sts_present             (staged_control_sts_present),
        .staged_control_carrier_tracking        (staged_control_carrier_tracking),
        .staged_control_timing_tracking         (staged_control_timing_tracking),
        .staged_control_whole_cir               (staged_control_whole_cir),
        .staged_acquisition_symbols             (staged_acquisition_symbols),
        .staged_acquisition_settling            (staged_acquisition_settling),
        .staged_acquisition_attempts            (staged_acquisition_attempts),
        .staged_gain_manual                     (staged_gain_manual),
        .staged_gain_step_down                  (staged_gain_step_down),
        .staged_gain_step_up                    (staged_gain_step_up),
        .staged_gain_window_low                 (staged_gain_window_low),
        .staged_gain_window_high                (staged_gain_window_high),
        .staged_frequency                       (staged_frequency),
        .staged_tracking_step                   (staged_tracking_step),
        .staged_scaling_cir_shift               (staged_scaling_cir_shift),
        .staged_scaling_sts_shift               (staged_scaling_sts_shift),
        .staged_scaling_demodulator_shift       (staged_scaling_demodulator_shift),
        .staged_detection_multiplier            (staged_detection_multiplier),
        .staged_detection_first_path_multiplier (staged_detection_first_path_multiplier),
        .staged_detection_floor                 (staged_detection_floor),
        .staged_sfd_length                      (staged_sfd_length),
        .staged_sfd_timeout                     (staged_sfd_timeout),
        .staged_sfd_pattern                     (staged_sfd_pattern),
        .staged_sts_blocks                      (staged_sts_blocks),
        .staged_sts_ratio                       (staged_sts_ratio),
        .staged_sts_tolerance                   (staged_sts_tolerance),
        .staged_sts_minimum                     (staged_sts_minimum),
        .staged_scrambler_seed                  (staged_scrambler_seed),
        .staged_psdu_limit                      (staged_psdu_limit),
        .staged_adc_phase                       (staged_adc_phase),
        .staged_code                            (staged_code),
        .staged_sts_key                         (staged_sts_key),
        .staged_sts_counter                     (staged_sts_counter)
    );

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                            (core_clk),
        .rst_n                          (core_rst_n),
        .staged_control_sts_present     (staged_control_sts_present),
        .staged_control_timing_tracking (staged_control_timing_tracking),
        .staged_control_whole_cir       (staged_control_whole_cir),
        .staged_acquisition_symbols     (staged_acquisition_symbols),
        .staged_acquisition_settling    (staged_acquisition_settling),
        .staged_acquisition_attempts    (staged_acquisition_attempts),
        .staged_frequency               (staged_frequency),
        .staged_sts_blocks              (staged_sts_blocks),
        .config_load                    (config_load),
        .rx_start_request               (rx_start_request),
        .rx_start_word                  (rx_start_word),
        .rx_stop_request                (rx_stop_request),
        .config_access                  (config_access),
        .response_request               (response_request),
        .report_busy                    (report_busy),
        .core_time                      (core_time),
        .enable_accumulator             (enable_accumulator),
        .enable_correlator_north        (enable_correlator_north),
        .enable_correlator_south        (enable_correlator_south),
        .enable_sts                     (enable_sts),
        .enable_leading_edge            (enable_leading_edge),
        .enable_decoder_north           (enable_decoder_north),
        .enable_decoder_south           (enable_decoder_south),
        .enable_configuration           (enable_configuration),
        .enable_report                  (enable_report),
        .port1_owner                    (port1_owner),
        .port0_owner                    (port0_owner),
        .reception_stop                 (reception_stop),
        .ingress_clock_on               (ingress_clock_on),
        .timebase_valid                 (timebase_valid),
        .timebase                       (timebase),
        .sample_valid                   (sample_valid),
        .sample_word                    (sample_word),
        .rx_word0                       (rx_word0),
        .derotator_load                 (derotator_load),
        .gain_run                       (gain_run),
        .gain_freeze                    (gain_freeze),
        .gain_step                      (gain_step),
        .ingress_restart                (ingress_restart),
        .word0_time                     (word0_time),
        .frequency                      (frequency),
        .agc_gain                       (agc_gain),
        .accumulate_start               (accumulate_start),
        .accumulate_symbol              (accumulate_symbol),
        .accumulate_count               (accumulate_count),
        .accumulate_restart             (accumulate_restart),
        .accumulate_done                (accumulate_done),
        .accumulate_last_symbol         (accumulate_last_symbol),
        .accumulate_taken               (accumulate_taken),
        .correlate_start                (correlate_start),
        .correlate_rotation             (correlate_rotation),
        .correlate_done                 (correlate_done),
        .lags_start                     (lags_start),
        .lags_first_sample              (lags_first_sample),
        .lags_pulses                    (lags_pulses),
        .lags_done                      (lags_done),
        .lags_write                     (lags_write),
        .lags_written                   (lags_written),
        .sts_start                      (sts_start),
        .sts_blocks                     (sts_blocks),
        .edge_start_cir                 (edge_start_cir),
        .edge_start_lags                (edge_start_lags),
        .edge_start_divide              (edge_start_divide),
        .edge_done                      (edge_done),
        .edge_detected                  (edge_detected),
        .edge_peak_tap                  (edge_peak_tap),
        .edge_first_tap                 (edge_first_tap),
        .edge_peak_magnitude            (edge_peak_magnitude),
        .edge_noise                     (edge_noise),
        .edge_lag_first                 (edge_lag_first),
        .edge_lag_peak_magnitude        (edge_lag_peak_magnitude),
        .edge_sts_ok                    (edge_sts_ok),
        .edge_fraction                  (edge_fraction),
        .sfd_start                      (sfd_start),
        .sfd_first_symbol               (sfd_first_symbol),
        .sfd_span                       (sfd_span),
        .data_tap                       (data_tap),
        .data_grant                     (data_grant),
        .sfd_found                      (sfd_found),
        .sfd_symbol                     (sfd_symbol),
        .timing_offset                  (timing_offset),
        .decode_done                    (decode_done),
        .decode_status                  (decode_status),
        .phr_bits                       (phr_bits),
        .psdu_length                    (psdu_length),
        .report_start                   (report_start),
        .report_status                  (report_status),
        .report_word0                   (report_word0),
        .report_time                    (report_time),
        .report_fraction                (report_fraction),
        .report_gain                    (report_gain),
        .report_symbols                 (report_symbols),
        .report_first_tap               (report_first_tap),
        .report_peak_tap                (report_peak_tap),
        .report_peak_magnitude          (report_peak_magnitude),
        .report_noise                   (report_noise),
        .report_lag_first               (report_lag_first),
        .report_lag_magnitude           (report_lag_magnitude),
        .report_frequency               (report_frequency),
        .report_attempts                (report_attempts),
        .report_word0_time              (report_word0_time),
        .report_window_valid            (report_window_valid),
        .report_whole_cir               (report_whole_cir),
        .report_frame                   (report_frame),
        .report_phr                     (report_phr),
        .report_psdu_length             (report_psdu_length),
        .report_cir_done                (report_cir_done),
        .frame_released                 (frame_released)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched after placement; the RTL has no scan path
    assign scan_out = 16'h0000;

endmodule
