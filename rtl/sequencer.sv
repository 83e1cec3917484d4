// ============================================================================
// sequencer.sv : reception phases, region enables and bank owners
// ============================================================================

module sequencer #(
    parameter int LANES = 64
) (
    input  logic         clk,
    input  logic         rst_n,

    // Staged configuration
    input  logic         staged_control_sts_present,
    input  logic         staged_control_timing_tracking,
    input  logic         staged_control_whole_cir,
    input  logic [10:0]  staged_acquisition_symbols,
    input  logic [7:0]   staged_acquisition_settling,
    input  logic [7:0]   staged_acquisition_attempts,
    input  logic [15:0]  staged_frequency,
    input  logic [5:0]   staged_sts_blocks,
    output logic         config_load,

    // Host link requests and activity
    input  logic         rx_start_request,
    input  logic [31:0]  rx_start_word,
    input  logic         rx_stop_request,
    input  logic         config_access,
    input  logic         response_request,
    input  logic         report_busy,

    // Timebase and region enables
    output logic [31:0]  core_time,
    output logic         enable_accumulator,
    output logic         enable_correlator_north,
    output logic         enable_correlator_south,
    output logic         enable_sts,
    output logic         enable_leading_edge,
    output logic         enable_decoder_north,
    output logic         enable_decoder_south,
    output logic         enable_configuration,
    output logic         enable_report,
    output logic [1:0]   port1_owner,
    output logic         port0_owner,
    output logic         reception_stop,

    // Ingress
    output logic         ingress_clock_on,
    input  logic         timebase_valid,
    input  logic [31:0]  timebase,
    input  logic         sample_valid,
    input  logic [31:0]  sample_word,
    output logic [31:0]  rx_word0,
    output logic         derotator_load,
    output logic         gain_run,
    output logic         gain_freeze,
    input  logic         gain_step,
    input  logic         ingress_restart,
    input  logic [31:0]  word0_time,
    input  logic [15:0]  frequency,
    input  logic [5:0]   agc_gain,

    // Accumulator
    output logic         accumulate_start,
    output logic [10:0]  accumulate_symbol,
    output logic [10:0]  accumulate_count,
    output logic         accumulate_restart,
    input  logic         accumulate_done,
    input  logic [11:0]  accumulate_last_symbol,
    input  logic [10:0]  accumulate_taken,

    // Correlator and STS generator
    output logic         correlate_start,
    output logic [3:0]   correlate_rotation,
    input  logic         correlate_done,
    output logic         lags_start,
    output logic [34:0]  lags_first_sample,
    output logic [12:0]  lags_pulses,
    input  logic         lags_done,
    output logic         lags_write,
    input  logic         lags_written,
    output logic         sts_start,
    output logic [5:0]   sts_blocks,

    // Leading edge
    output logic         edge_start_cir,
    output logic         edge_start_lags,
    output logic         edge_start_divide,
    input  logic         edge_done,
    input  logic         edge_detected,
    input  logic [9:0]   edge_peak_tap,
    input  logic [9:0]   edge_first_tap,
    input  logic [16:0]  edge_peak_magnitude,
    input  logic [16:0]  edge_noise,
    input  logic [6:0]   edge_lag_first,
    input  logic [16:0]  edge_lag_peak_magnitude,
    input  logic         edge_sts_ok,
    input  logic [7:0]   edge_fraction,

    // Decoder
    output logic         sfd_start,
    output logic [11:0]  sfd_first_symbol,
    output logic [13:0]  sfd_span,
    output logic [9:0]   data_tap,
    output logic         data_grant,
    input  logic         sfd_found,
    input  logic [11:0]  sfd_symbol,
    input  logic [7:0]   timing_offset,
    input  logic         decode_done,
    input  logic [7:0]   decode_status,
    input  logic [12:0]  phr_bits,
    input  logic [9:0]   psdu_length,

    // Report to the host link
    output logic         report_start,
    output logic [7:0]   report_status,
    output logic [31:0]  report_word0,
    output logic [31:0]  report_time,
    output logic [7:0]   report_fraction,
    output logic [5:0]   report_gain,
    output logic [10:0]  report_symbols,
    output logic [9:0]   report_first_tap,
    output logic [9:0]   report_peak_tap,
    output logic [16:0]  report_peak_magnitude,
    output logic [16:0]  report_noise,
    output logic [7:0]   report_lag_first,
    output logic [15:0]  report_lag_magnitude,
    output logic [15:0]  report_frequency,
    output logic [15:0]  report_attempts,
    output logic [31:0]  report_word0_time,
    output logic         report_window_valid,
    output logic         report_whole_cir,
    output logic         report_frame,
    output logic [12:0]  report_phr,
    output logic [9:0]   report_psdu_length,
    input  logic         report_cir_done,
    input  logic         frame_released
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [7:0] STATUS_FRAME    = 8'h00;
    localparam logic [7:0] STATUS_NO_PATH  = 8'h01;
    localparam logic [7:0] STATUS_STS      = 8'h03;
    localparam logic [7:0] STATUS_RESTART  = 8'h06;
    localparam logic [7:0] STATUS_LATE     = 8'h08;
    localparam logic [7:0] STATUS_STOPPED  = 8'h09;
    localparam logic [7:0] STATUS_IGNORED  = 8'h0B;

    // A start word must lie this many words ahead of the ingress output so
    // that the working copy, the accumulation length and the accumulator's
    // own start word are ready before W0 arrives, and the stopped ingress has
    // run through its pipeline.
    localparam logic [31:0] START_LEAD = 32'd48;
    localparam logic [31:0] LAUNCH_LEAD = 32'd24;

    // Samples from the last word seen to a symbol boundary that the
    // accumulator and the despreader can still be set up for
    localparam logic [10:0] RESTART_MARGIN = 11'd300;
    localparam logic [10:0] SFD_MARGIN     = 11'd400;

    localparam logic [10:0] SYMBOLS_MAX = 11'd1024;

    // Half a sample of drift, 54,525,952 = 13 x 2^22
    localparam logic [35:0] DRIFT_LIMIT = 36'd54525952;

    localparam logic signed [10:0] LAG_CENTRE = 11'(LANES / 2);

    typedef enum logic [3:0] {
        PHASE_IDLE,
        PHASE_SETUP,
        PHASE_WAIT,
        PHASE_ACCUMULATE,
        PHASE_CORRELATE,
        PHASE_FIRST_PATH,
        PHASE_PREAMBLE_DIVIDE,
        PHASE_SFD,
        PHASE_FOUND,
        PHASE_STS,
        PHASE_STS_END,
        PHASE_STS_FIRST_PATH,
        PHASE_STS_DIVIDE,
        PHASE_DATA,
        PHASE_REPORT
    } phase_t;

    // Regions: accumulator, correlator, STS, leading edge, decoder
    typedef struct packed {
        logic accumulator;
        logic correlator;
        logic sts;
        logic leading_edge;
        logic decoder;
    } regions_t;

    // ========================================================================
    // Phase register
    // ========================================================================

    phase_t      phase;
    phase_t      phase_next;
    logic        enter;
    logic        launch;
    logic        launched;
    logic        starting;
    logic        listen;
    logic        running;
    logic        finish;
    logic [7:0]  finish_status;
    regions_t    regions_next;

    logic [31:0] word0;
    logic [34:0] word0_samples;
    logic        start_pending;
    logic [31:0] pending_word;
    logic        start_ignored;
    logic        start_now;
    logic        start_direct;
    logic        start_defer;
    logic        start_ignore;
    logic [31:0] start_word;
    logic        start_late;
    logic        report_sent;
    logic        frame_busy;

    logic [7:0]  status;
    logic        detected;
    logic [15:0] attempts_made;
    logic [7:0]  attempts_allowed;
    logic        decode_seen;
    logic [7:0]  decode_result;
    logic        fraction_ready;
    logic [7:0]  fraction_held;

    assign listen  = ~launch & ~launched;
    assign running = (phase != PHASE_IDLE) & (phase != PHASE_REPORT);

    // A reception that ends in a launch cycle gets no start pulse
    assign starting = launch & ~finish;

    // ========================================================================
    // Working configuration
    // ========================================================================

    logic        cfg_control_sts_present;
    logic        cfg_control_timing_tracking;
    logic        cfg_control_whole_cir;
    logic [10:0] cfg_acquisition_symbols;
    logic [7:0]  cfg_acquisition_settling;
    logic [7:0]  cfg_acquisition_attempts;
    logic [15:0] cfg_frequency;
    logic [5:0]  cfg_sts_blocks;

    config_copy #(
        .WIDTH       (52),
        .RESET_VALUE ({1'b1, 1'b0, 1'b0, 11'h010, 8'h04, 8'h04, 16'h0000, 6'h04})
    ) u_working (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  ({staged_control_sts_present, staged_control_timing_tracking,
                   staged_control_whole_cir, staged_acquisition_symbols,
                   staged_acquisition_settling, staged_acquisition_attempts,
                   staged_frequency, staged_sts_blocks}),
        .working ({cfg_control_sts_present, cfg_control_timing_tracking,
                   cfg_control_whole_cir, cfg_acquisition_symbols,
                   cfg_acquisition_settling, cfg_acquisition_attempts,
                   cfg_frequency, cfg_sts_blocks})
    );

    // ========================================================================
    // Core time
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_time <= '0;
        end else begin
            core_time <= core_time + 1'b1;
        end
    end

    // ========================================================================
    // Start requests
    // ========================================================================

    // A start that arrives while the report still holds the banks waits for
    // the CIR window to be taken. A start during a reception, or a second one
    // while another waits, is ignored and marks the report of the reception
    // that it would have disturbed.
    assign start_direct = rx_start_request & (phase == PHASE_IDLE) & ~start_pending;
    assign start_defer  = rx_start_request & (phase == PHASE_REPORT) & ~start_pending;
    assign start_ignore = rx_start_request & ~start_direct & ~start_defer;
    assign start_now    = (phase == PHASE_IDLE) & (start_pending | rx_start_request);
    assign start_word   = start_pending ? pending_word : rx_start_word;
    assign start_late   = timebase_valid & (signed'(start_word - timebase) < signed'(START_LEAD));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            pending_word  <= '0;
            start_ignored <= 1'b0;
            config_load   <= 1'b0;
        end else begin
            config_load <= start_direct | start_defer;

            if (start_defer) begin
                start_pending <= 1'b1;
                pending_word  <= rx_start_word;
            end else if (phase == PHASE_IDLE) begin
                start_pending <= 1'b0;
            end

            if (start_ignore) begin
                start_ignored <= 1'b1;
            end else if (report_start) begin
                start_ignored <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Accumulation length
    // ========================================================================

    // With timing tracking the length is the largest n not over the count
    // with n x 1016 x |F| within half a sample, found by restoring division
    // one quotient bit a cycle.
    logic [10:0] symbols_clamped;
    logic [16:0] frequency_magnitude;
    logic [35:0] drift_divisor;
    logic [35:0] drift_remainder;
    logic [10:0] drift_quotient;
    logic [3:0]  drift_step;
    logic        drift_busy;
    logic        drift_start;
    logic [10:0] accumulation_length;
    logic [35:0] drift_trial;

    assign symbols_clamped = (cfg_acquisition_symbols == '0) ? 11'd1
                           : (cfg_acquisition_symbols > SYMBOLS_MAX) ? SYMBOLS_MAX
                           : cfg_acquisition_symbols;

    assign frequency_magnitude = cfg_frequency[15] ? 17'(-signed'({cfg_frequency[15], cfg_frequency}))
                                                   : {1'b0, cfg_frequency};

    assign drift_trial = drift_remainder - (drift_divisor << drift_step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drift_busy          <= 1'b0;
            drift_step          <= '0;
            drift_divisor       <= '0;
            drift_remainder     <= '0;
            drift_quotient      <= '0;
            accumulation_length <= 11'd1;
        end else if (drift_start) begin
            drift_busy      <= 1'b1;
            drift_step      <= 4'd10;
            drift_divisor   <= (36'(frequency_magnitude) << 10) - (36'(frequency_magnitude) << 3);
            drift_remainder <= DRIFT_LIMIT;
            drift_quotient  <= '0;
        end else if (drift_busy) begin
            if (!drift_trial[35]) begin
                drift_remainder             <= drift_trial;
                drift_quotient[drift_step]  <= 1'b1;
            end
            drift_step <= drift_step - 1'b1;
            if (drift_step == '0) begin
                drift_busy <= 1'b0;
            end
        end else begin
            // The quotient saturates at 2,047, beyond every count
            if (!cfg_control_timing_tracking || frequency_magnitude == '0) begin
                accumulation_length <= symbols_clamped;
            end else if (drift_remainder >= (drift_divisor << 11)) begin
                accumulation_length <= symbols_clamped;
            end else if (drift_quotient < symbols_clamped) begin
                accumulation_length <= drift_quotient;
            end else begin
                accumulation_length <= symbols_clamped;
            end
        end
    end

    // ========================================================================
    // Symbol tracking
    // ========================================================================

    // Symbol and sample offset of the last word seen at the ingress output,
    // counted from W0
    logic        word0_seen;
    logic [11:0] track_symbol;
    logic [10:0] track_offset;
    logic [10:0] track_offset_next;
    logic [10:0] boundary_lead;
    logic [11:0] symbol_after_restart;
    logic [11:0] symbol_after_sfd;

    assign track_offset_next = track_offset + 11'd10;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0_seen   <= 1'b0;
            track_symbol <= '0;
            track_offset <= '0;
        end else if (start_now) begin
            word0_seen <= 1'b0;
        end else if (running && sample_valid) begin
            if (!word0_seen) begin
                if (sample_word == word0 && phase != PHASE_SETUP) begin
                    word0_seen   <= 1'b1;
                    track_symbol <= '0;
                    track_offset <= '0;
                end
            end else if (track_offset_next >= 11'd1016) begin
                track_symbol <= track_symbol + 1'b1;
                track_offset <= track_offset_next - 11'd1016;
            end else begin
                track_offset <= track_offset_next;
            end
        end
    end

    assign boundary_lead        = 11'd1016 - track_offset;
    assign symbol_after_restart = (boundary_lead >= RESTART_MARGIN) ? track_symbol + 12'd1 : track_symbol + 12'd2;
    assign symbol_after_sfd     = (boundary_lead >= SFD_MARGIN) ? track_symbol + 12'd1 : track_symbol + 12'd2;

    // Half symbols from the middle of the accumulation, S - (N - 1) / 2, to
    // the first despread symbol, where timing tracking starts its drift
    logic [11:0] sfd_distance;

    assign sfd_distance = symbol_after_sfd - accumulate_last_symbol;

    // ========================================================================
    // STS start and first path time
    // ========================================================================

    // t_sts = 10 W0 + 1016 s_sts + o with s_sts two symbols after the SFD. The
    // first path is counted from the peak's symbol boundary as k_pk - i, which
    // is negative when it lies before tap 0, and the lags start at t_sts + d0,
    // d0 = k_pk - i - LANES/2, kept even. These registers run freely from held
    // inputs and settle within three cycles.
    logic [11:0]        found_symbol;
    logic signed [7:0]  found_offset;
    logic signed [10:0] first_offset;
    logic [9:0]         peak_tap;
    logic [22:0]        symbol_samples;
    logic [34:0]        sts_time;
    logic [34:0]        lag_start;
    logic signed [10:0] lag_shift;
    logic [31:0]        preamble_time;
    logic [2:0]         found_wait;

    assign lag_shift = first_offset - LAG_CENTRE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0_samples     <= '0;
            symbol_samples    <= '0;
            sts_time          <= '0;
            lag_start         <= '0;
            lags_first_sample <= '0;
            preamble_time     <= '0;
        end else begin
            word0_samples     <= (35'(word0) << 3) + (35'(word0) << 1);
            symbol_samples    <= (23'(found_symbol + 12'd2) << 10) - (23'(found_symbol + 12'd2) << 3);
            sts_time          <= word0_samples + 35'(symbol_samples) + 35'(found_offset);
            lag_start         <= sts_time + 35'(lag_shift);
            lags_first_sample <= lag_start - 35'(lag_start[0]);
            preamble_time     <= sts_time[31:0] + 32'(first_offset) - 32'd1;
        end
    end

    // ========================================================================
    // Phase control
    // ========================================================================

    assign attempts_allowed = (cfg_acquisition_attempts == '0) ? 8'd1 : cfg_acquisition_attempts;

    // Each transition raises the new phase's regions at once and its start
    // pulse a cycle later, so every region sees a clock edge before it is
    // started and a stale done pulse has cleared before it is listened to.
    always_comb begin
        phase_next    = phase;
        enter         = 1'b0;
        finish        = 1'b0;
        finish_status = STATUS_FRAME;
        drift_start   = 1'b0;

        case (phase)
            PHASE_IDLE: begin
                if (start_now) begin
                    enter = 1'b1;
                    if (start_late) begin
                        finish        = 1'b1;
                        finish_status = STATUS_LATE;
                    end else begin
                        phase_next = PHASE_SETUP;
                    end
                end
            end

            PHASE_SETUP: begin
                // Working copy settles in the first two cycles
                if (launched) begin
                    drift_start = 1'b1;
                    enter       = 1'b1;
                    phase_next  = PHASE_WAIT;
                end
            end

            PHASE_WAIT: begin
                if (!drift_busy && !launch && sample_valid && signed'(word0 - sample_word) <= signed'(LAUNCH_LEAD)) begin
                    enter      = 1'b1;
                    phase_next = PHASE_ACCUMULATE;
                end
            end

            PHASE_ACCUMULATE: begin
                if (listen && accumulate_done) begin
                    enter      = 1'b1;
                    phase_next = PHASE_CORRELATE;
                end
            end

            PHASE_CORRELATE: begin
                if (listen && correlate_done) begin
                    enter      = 1'b1;
                    phase_next = PHASE_FIRST_PATH;
                end
            end

            PHASE_FIRST_PATH: begin
                if (listen && edge_done) begin
                    enter = 1'b1;
                    if (edge_detected) begin
                        phase_next = cfg_control_sts_present ? PHASE_SFD : PHASE_PREAMBLE_DIVIDE;
                    end else if (attempts_made < 16'(attempts_allowed)) begin
                        phase_next = PHASE_ACCUMULATE;
                    end else begin
                        finish        = 1'b1;
                        finish_status = STATUS_NO_PATH;
                    end
                end
            end

            PHASE_PREAMBLE_DIVIDE: begin
                if (listen && edge_done) begin
                    enter      = 1'b1;
                    phase_next = PHASE_SFD;
                end
            end

            PHASE_SFD: begin
                if (listen && decode_done) begin
                    enter         = 1'b1;
                    finish        = 1'b1;
                    finish_status = decode_status;
                end else if (listen && sfd_found) begin
                    enter      = 1'b1;
                    phase_next = PHASE_FOUND;
                end
            end

            PHASE_FOUND: begin
                if (found_wait == 3'd4) begin
                    enter      = 1'b1;
                    phase_next = cfg_control_sts_present ? PHASE_STS : PHASE_DATA;
                end
            end

            PHASE_STS: begin
                if (listen && lags_done) begin
                    enter      = 1'b1;
                    phase_next = PHASE_STS_END;
                end
            end

            PHASE_STS_END: begin
                if (listen && lags_written) begin
                    enter      = 1'b1;
                    phase_next = PHASE_STS_FIRST_PATH;
                end
            end

            PHASE_STS_FIRST_PATH: begin
                if (listen && edge_done) begin
                    enter = 1'b1;
                    if (edge_sts_ok) begin
                        phase_next = PHASE_STS_DIVIDE;
                    end else begin
                        finish        = 1'b1;
                        finish_status = STATUS_STS;
                    end
                end
            end

            PHASE_STS_DIVIDE: begin
                if (listen && edge_done) begin
                    enter      = 1'b1;
                    phase_next = PHASE_DATA;
                end
            end

            PHASE_DATA: begin
                if (decode_seen) begin
                    enter         = 1'b1;
                    finish        = 1'b1;
                    finish_status = decode_result;
                end
            end

            PHASE_REPORT: begin
                if (report_sent && report_cir_done) begin
                    enter      = 1'b1;
                    phase_next = PHASE_IDLE;
                end
            end

            default: begin
                enter      = 1'b1;
                phase_next = PHASE_IDLE;
            end
        endcase

        // The reception's own end wins over a restart and a stop in one cycle
        if (running && !finish) begin
            if (ingress_restart) begin
                enter         = 1'b1;
                finish        = 1'b1;
                finish_status = STATUS_RESTART;
            end else if (rx_stop_request) begin
                enter         = 1'b1;
                finish        = 1'b1;
                finish_status = STATUS_STOPPED;
            end
        end

        if (finish) begin
            phase_next = PHASE_REPORT;
        end
    end

    // The ingress core side shares the accumulator's gate, so that region runs
    // from the start to the end of the report
    always_comb begin
        regions_next = '0;
        case (phase_next)
            PHASE_SETUP:           regions_next = '{accumulator: 1'b1, default: 1'b0};
            PHASE_WAIT:            regions_next = '{accumulator: 1'b1, default: 1'b0};
            PHASE_ACCUMULATE:      regions_next = '{accumulator: 1'b1, default: 1'b0};
            PHASE_CORRELATE:       regions_next = '{accumulator: 1'b1, correlator: 1'b1, default: 1'b0};
            PHASE_FIRST_PATH:      regions_next = '{accumulator: 1'b1, leading_edge: 1'b1, default: 1'b0};
            PHASE_PREAMBLE_DIVIDE: regions_next = '{accumulator: 1'b1, leading_edge: 1'b1, default: 1'b0};
            PHASE_SFD:             regions_next = '{accumulator: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_FOUND:           regions_next = '{accumulator: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_STS:             regions_next = '{accumulator: 1'b1, correlator: 1'b1, sts: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_STS_END:         regions_next = '{accumulator: 1'b1, correlator: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_STS_FIRST_PATH:  regions_next = '{accumulator: 1'b1, leading_edge: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_STS_DIVIDE:      regions_next = '{accumulator: 1'b1, leading_edge: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_DATA:            regions_next = '{accumulator: 1'b1, decoder: 1'b1, default: 1'b0};
            PHASE_REPORT:          regions_next = '{accumulator: 1'b1, default: 1'b0};
            default:               regions_next = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase    <= PHASE_IDLE;
            launch   <= 1'b0;
            launched <= 1'b0;
        end else begin
            launched <= launch;
            launch   <= enter;
            if (enter) begin
                phase <= phase_next;
            end
        end
    end

    // ========================================================================
    // Region enables and bank owners
    // ========================================================================

    // The regions of the phase are held apart from the enables, which add the
    // cycle of a start command in which every working copy is loaded. At the
    // end of a reception the regions that are on stay on for one more cycle,
    // in which reception_stop returns their units to idle. A gate that closed
    // on a busy unit would freeze it, and it would run a stale edge when its
    // region next came on.
    regions_t regions;
    regions_t regions_hold;
    logic     load_next;
    logic     report_next;

    assign load_next    = start_direct | start_defer;
    assign report_next  = starting & (phase == PHASE_REPORT);
    assign regions_hold = (enter || reception_stop) ? (regions_next | (finish ? regions : '0)) : regions;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reception_stop <= 1'b0;
        end else begin
            reception_stop <= finish;
        end
    end

    // One register beside each gate, all loaded from the same next state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regions                 <= '0;
            enable_accumulator      <= 1'b0;
            enable_correlator_north <= 1'b0;
            enable_correlator_south <= 1'b0;
            enable_sts              <= 1'b0;
            enable_leading_edge     <= 1'b0;
            enable_decoder_north    <= 1'b0;
            enable_decoder_south    <= 1'b0;
            enable_configuration    <= 1'b0;
            enable_report           <= 1'b0;
            ingress_clock_on        <= 1'b0;
        end else begin
            regions                 <= regions_hold;
            enable_accumulator      <= regions_hold.accumulator | load_next;
            enable_correlator_north <= regions_hold.correlator | load_next;
            enable_correlator_south <= regions_hold.correlator;
            enable_sts              <= regions_hold.sts | load_next;
            enable_leading_edge     <= regions_hold.leading_edge | load_next;
            enable_decoder_north    <= regions_hold.decoder | load_next;
            enable_decoder_south    <= regions_hold.decoder | load_next;
            enable_configuration    <= config_access;
            enable_report           <= report_busy | report_start | report_next | response_request;
            ingress_clock_on        <= regions_hold.accumulator | load_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port1_owner <= 2'd0;
            port0_owner <= 1'b0;
        end else if (enter || reception_stop) begin
            case (phase_next)
                PHASE_CORRELATE: begin
                    port1_owner <= 2'd1;
                    port0_owner <= 1'b1;
                end
                PHASE_STS_END: begin
                    port1_owner <= 2'd0;
                    port0_owner <= 1'b1;
                end
                PHASE_FIRST_PATH, PHASE_STS_FIRST_PATH: begin
                    port1_owner <= 2'd2;
                    port0_owner <= 1'b0;
                end
                PHASE_REPORT: begin
                    port1_owner <= 2'd3;
                    port0_owner <= 1'b0;
                end
                default: begin
                    port1_owner <= 2'd0;
                    port0_owner <= 1'b0;
                end
            endcase
        end
    end

    // ========================================================================
    // Start pulses
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derotator_load     <= 1'b0;
            accumulate_start   <= 1'b0;
            accumulate_symbol  <= '0;
            accumulate_count   <= '0;
            accumulate_restart <= 1'b0;
            correlate_start    <= 1'b0;
            correlate_rotation <= '0;
            lags_start         <= 1'b0;
            lags_pulses        <= '0;
            lags_write         <= 1'b0;
            sts_start          <= 1'b0;
            sts_blocks         <= '0;
            edge_start_cir     <= 1'b0;
            edge_start_lags    <= 1'b0;
            edge_start_divide  <= 1'b0;
            sfd_start          <= 1'b0;
            sfd_first_symbol   <= '0;
            sfd_span           <= '0;
            report_start       <= 1'b0;
        end else begin
            derotator_load     <= starting & (phase == PHASE_ACCUMULATE) & (attempts_made == '0);
            accumulate_start   <= starting & (phase == PHASE_ACCUMULATE);
            accumulate_restart <= gain_step & (phase == PHASE_ACCUMULATE) & ~launch & ~finish;
            correlate_start    <= starting & (phase == PHASE_CORRELATE);
            lags_start         <= starting & (phase == PHASE_STS);
            lags_write         <= starting & (phase == PHASE_STS_END);
            edge_start_cir     <= starting & (phase == PHASE_FIRST_PATH);
            edge_start_lags    <= starting & (phase == PHASE_STS_FIRST_PATH);
            edge_start_divide  <= starting & (phase == PHASE_PREAMBLE_DIVIDE || phase == PHASE_STS_DIVIDE);
            sfd_start          <= starting & (phase == PHASE_SFD);
            report_start       <= report_next;

            // The STS generator stops on a start with no blocks
            sts_start <= (starting & (phase == PHASE_STS)) | finish;

            // Symbol of the first accumulation, or the next boundary after a
            // failed attempt
            if (enter && phase_next == PHASE_ACCUMULATE) begin
                accumulate_symbol <= (phase == PHASE_WAIT) ? 11'(cfg_acquisition_settling) : 11'(symbol_after_restart);
                accumulate_count  <= accumulation_length;
            end

            if (enter && phase_next == PHASE_SFD) begin
                sfd_first_symbol <= symbol_after_sfd;
                sfd_span         <= {1'b0, sfd_distance, 1'b0} + 14'(accumulate_taken) - 14'd1;
            end

            // 6 S mod 10, from S mod 5 with 16 = 1 mod 5
            if (launch && phase == PHASE_CORRELATE) begin
                case (6'(accumulate_last_symbol[3:0]) + 6'(accumulate_last_symbol[7:4]) + 6'(accumulate_last_symbol[11:8]))
                    6'd0, 6'd5, 6'd10, 6'd15, 6'd20, 6'd25, 6'd30, 6'd35, 6'd40, 6'd45: correlate_rotation <= 4'd0;
                    6'd1, 6'd6, 6'd11, 6'd16, 6'd21, 6'd26, 6'd31, 6'd36, 6'd41:        correlate_rotation <= 4'd6;
                    6'd2, 6'd7, 6'd12, 6'd17, 6'd22, 6'd27, 6'd32, 6'd37, 6'd42:        correlate_rotation <= 4'd2;
                    6'd3, 6'd8, 6'd13, 6'd18, 6'd23, 6'd28, 6'd33, 6'd38, 6'd43:        correlate_rotation <= 4'd8;
                    default:                                                             correlate_rotation <= 4'd4;
                endcase
            end

            if (starting && phase == PHASE_STS) begin
                sts_blocks  <= cfg_sts_blocks;
                lags_pulses <= {cfg_sts_blocks, 7'd0};
            end else if (finish) begin
                sts_blocks <= '0;
            end
        end
    end

    // ========================================================================
    // Reception state
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0          <= '0;
            attempts_made  <= '0;
            detected       <= 1'b0;
            gain_run       <= 1'b0;
            gain_freeze    <= 1'b0;
            decode_seen    <= 1'b0;
            decode_result  <= '0;
            fraction_ready <= 1'b0;
            fraction_held  <= '0;
            found_symbol   <= '0;
            found_offset   <= '0;
            first_offset   <= '0;
            peak_tap       <= '0;
            found_wait     <= '0;
            status         <= '0;
            report_sent    <= 1'b0;
        end else begin
            if (start_now) begin
                word0          <= start_word;
                attempts_made  <= '0;
                detected       <= 1'b0;
                decode_seen    <= 1'b0;
                fraction_ready <= 1'b0;
                first_offset   <= '0;
                peak_tap       <= '0;
            end

            gain_run <= running & word0_seen & ~detected;
            gain_freeze <= running & detected;

            if (starting && phase == PHASE_FIRST_PATH) begin
                attempts_made <= attempts_made + 1'b1;
            end

            // The back-search wraps at tap 0, so a first path tap above the
            // peak's lies 1016 samples earlier than its tap number.
            if (phase == PHASE_FIRST_PATH && listen && edge_done) begin
                detected     <= edge_detected;
                first_offset <= (edge_first_tap > edge_peak_tap) ? signed'({1'b0, edge_first_tap}) - 11'sd1016
                                                                 : signed'({1'b0, edge_first_tap});
                peak_tap     <= edge_peak_tap;
            end

            if (phase == PHASE_PREAMBLE_DIVIDE && listen && edge_done) begin
                fraction_ready <= 1'b1;
                fraction_held  <= edge_fraction;
            end

            if (phase == PHASE_SFD && listen && sfd_found) begin
                found_symbol <= sfd_symbol;
                found_offset <= signed'(timing_offset);
            end

            found_wait <= (phase == PHASE_FOUND && !launch) ? found_wait + 1'b1 : 3'd0;

            // The decoder runs beside the STS phases and may finish first
            if (phase >= PHASE_FOUND && phase <= PHASE_DATA && decode_done && !decode_seen) begin
                decode_seen   <= 1'b1;
                decode_result <= decode_status;
            end

            if (finish) begin
                status <= finish_status;
            end

            if (enter && phase_next == PHASE_REPORT) begin
                report_sent <= 1'b0;
            end else if (report_start) begin
                report_sent <= 1'b1;
            end
        end
    end

    assign rx_word0 = word0;
    assign data_tap = peak_tap;

    // ========================================================================
    // PSDU buffer grant
    // ========================================================================

    logic frame_busy_next;
    logic running_next;

    assign frame_busy_next = (report_start & report_frame) | (frame_busy & ~frame_released);
    assign running_next    = (phase_next != PHASE_IDLE) & (phase_next != PHASE_REPORT);

    // A reception that has ended gets no grant, so a decoder that has not yet
    // taken its stop cannot start a PSDU
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy <= 1'b0;
            data_grant <= 1'b0;
        end else begin
            frame_busy <= frame_busy_next;
            data_grant <= ~frame_busy_next & running_next;
        end
    end

    // ========================================================================
    // Report fields
    // ========================================================================

    // Fields of phases that were not reached stay zero. They hold from the
    // report start until the CIR window is taken, since the next reception
    // cannot clear them before then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_status         <= '0;
            report_word0          <= '0;
            report_time           <= '0;
            report_fraction       <= '0;
            report_gain           <= '0;
            report_symbols        <= '0;
            report_first_tap      <= '0;
            report_peak_tap       <= '0;
            report_peak_magnitude <= '0;
            report_noise          <= '0;
            report_lag_first      <= '0;
            report_lag_magnitude  <= '0;
            report_frequency      <= '0;
            report_attempts       <= '0;
            report_word0_time     <= '0;
            report_window_valid   <= 1'b0;
            report_whole_cir      <= 1'b0;
            report_frame          <= 1'b0;
            report_phr            <= '0;
            report_psdu_length    <= '0;
        end else begin
            if (start_now) begin
                report_word0          <= start_word;
                report_time           <= '0;
                report_fraction       <= '0;
                report_gain           <= '0;
                report_symbols        <= '0;
                report_first_tap      <= '0;
                report_peak_tap       <= '0;
                report_peak_magnitude <= '0;
                report_noise          <= '0;
                report_lag_first      <= '0;
                report_lag_magnitude  <= '0;
                report_frequency      <= '0;
                report_word0_time     <= '0;
                report_phr            <= '0;
                report_psdu_length    <= '0;
            end

            if (phase == PHASE_ACCUMULATE && listen && accumulate_done) begin
                report_gain    <= agc_gain;
                report_symbols <= accumulate_taken;
            end

            if (phase == PHASE_FIRST_PATH && listen && edge_done) begin
                report_first_tap      <= edge_first_tap;
                report_peak_tap       <= edge_peak_tap;
                report_peak_magnitude <= edge_peak_magnitude;
                report_noise          <= edge_noise;
            end

            if (phase == PHASE_FOUND && found_wait == 3'd4 && !cfg_control_sts_present && fraction_ready) begin
                report_time     <= preamble_time;
                report_fraction <= fraction_held;
            end

            if (phase == PHASE_STS_FIRST_PATH && listen && edge_done) begin
                report_lag_first     <= 8'(edge_lag_first);
                report_lag_magnitude <= edge_lag_peak_magnitude[16] ? 16'hFFFF : edge_lag_peak_magnitude[15:0];
            end

            if (phase == PHASE_STS_DIVIDE && listen && edge_done) begin
                report_time     <= lags_first_sample[31:0] + 32'(report_lag_first) - 32'd1;
                report_fraction <= edge_fraction;
            end

            if (launch && phase == PHASE_REPORT) begin
                report_status       <= start_ignored ? STATUS_IGNORED : status;
                report_frame        <= ~start_ignored & (status == STATUS_FRAME);
                report_window_valid <= detected;
                report_whole_cir    <= cfg_control_whole_cir;
                report_attempts     <= attempts_made;
                if (word0_seen) begin
                    report_frequency  <= frequency;
                    report_word0_time <= word0_time;
                end
                if (status == STATUS_FRAME) begin
                    report_phr         <= phr_bits;
                    report_psdu_length <= psdu_length;
                end
            end
        end
    end

endmodule
