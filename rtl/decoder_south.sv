// ============================================================================
// decoder_south.sv : SFD search, tracking and demodulation beside the ingress
// ============================================================================

module decoder_south (
    input  logic               clk,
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

    // Ingress
    input  logic               sample_valid,
    input  logic [31:0]        sample_word,
    input  logic [59:0]        sample_i,
    input  logic [59:0]        sample_q,
    input  logic signed [15:0] frequency,
    output logic               frequency_adjust,
    output logic signed [15:0] frequency_adjust_delta,
    output logic [31:0]        frequency_adjust_word,

    // Configuration
    input  logic [253:0]       cfg_code,
    input  logic [31:0]        cfg_sfd_pattern,
    input  logic [3:0]         cfg_sfd_length,
    input  logic [7:0]         cfg_sfd_timeout,
    input  logic               cfg_control_carrier_tracking,
    input  logic               cfg_control_timing_tracking,
    input  logic               cfg_control_sts_present,
    input  logic [3:0]         cfg_tracking_step,
    input  logic [5:0]         cfg_sts_blocks,
    input  logic [14:0]        cfg_scrambler_seed,
    input  logic [3:0]         cfg_scaling_demodulator_shift,

    // North half
    input  logic               data_stop,
    output logic               search_failed,
    output logic               soft_valid,
    output logic signed [3:0]  soft_l0,
    output logic signed [3:0]  soft_l1
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        SEARCH,
        FOUND,
        STS_DIVIDE,
        STS_TRACK,
        DATA
    } state_t;

    state_t state;

    // Stop from the north band, registered again after the long route
    logic stop_arrived;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_arrived <= 1'b0;
        end else begin
            stop_arrived <= data_stop;
        end
    end

    // ------------------------------------------------------------------------
    // Reception parameters
    // ------------------------------------------------------------------------

    logic [11:0] first_symbol;
    logic [9:0]  tap;
    logic [21:0] symbol_samples;
    logic [21:0] start_samples;
    logic [21:0] change_samples;

    assign symbol_samples = ({10'd0, first_symbol} << 10) - ({10'd0, first_symbol} << 3);
    assign start_samples  = symbol_samples + 22'(tap);
    assign change_samples = symbol_samples + 22'd3048;

    // ------------------------------------------------------------------------
    // Divider for word and sample position
    // ------------------------------------------------------------------------

    logic        divide_start;
    logic [21:0] divide_value;
    logic        divide_done;
    logic [21:0] divide_quotient;
    logic [3:0]  divide_remainder;
    logic        change_pending;
    logic        setup_start;

    decoder_divider #(
        .WIDTH   (22),
        .DIVISOR (10)
    ) u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (reception_stop),
        .start     (divide_start),
        .dividend  (divide_value),
        .done      (divide_done),
        .quotient  (divide_quotient),
        .remainder (divide_remainder)
    );

    // ------------------------------------------------------------------------
    // Timing tracker
    // ------------------------------------------------------------------------

    logic              add_symbol;
    logic              add_data;
    logic              add_sts;
    logic signed [9:0] offset;
    logic              step_early;
    logic              step_late;
    logic              tracker_busy;

    timing_tracker u_timing_tracker (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .clear                  (reception_stop),
        .start                  (sfd_start),
        .enable                 (cfg_control_timing_tracking),
        .frequency              (frequency),
        .start_span             (sfd_span),
        .frequency_adjust       (frequency_adjust),
        .frequency_adjust_delta (frequency_adjust_delta),
        .add_symbol             (add_symbol),
        .add_data               (add_data),
        .add_sts                (add_sts),
        .sts_blocks             (cfg_sts_blocks),
        .offset                 (offset),
        .step_early             (step_early),
        .step_late              (step_late),
        .busy                   (tracker_busy)
    );

    // ------------------------------------------------------------------------
    // Despreader
    // ------------------------------------------------------------------------

    logic               picker_clear;
    logic               running;
    logic               data_mode;
    logic               base_ready;
    logic [31:0]        base_word;
    logic [3:0]         base_position;
    logic               window_start;
    logic [7:0]         chips_current;
    logic [1:0]         chips_next;
    logic               result_valid;
    logic signed [12:0] result_i;
    logic signed [12:0] result_q;
    logic               result_half;

    despreader u_despreader (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (picker_clear),
        .running       (running),
        .data_mode     (data_mode),
        .base_ready    (base_ready),
        .base_word     (base_word),
        .base_position (base_position),
        .window_start  (window_start),
        .sample_valid  (sample_valid),
        .sample_word   (sample_word),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .code          (cfg_code),
        .chips_current (chips_current),
        .chips_next    (chips_next),
        .result_valid  (result_valid),
        .result_i      (result_i),
        .result_q      (result_q),
        .result_half   (result_half)
    );

    // ------------------------------------------------------------------------
    // Decisions and SFD
    // ------------------------------------------------------------------------

    logic detect_clear;
    logic adjust_load;
    logic decision_valid;
    logic matched;
    logic timed_out;
    logic reference_negative_i;
    logic reference_negative_q;

    decoder_sfd_detect u_sfd_detect (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .clear                  (detect_clear),
        .active                 (state == SEARCH),
        .result_valid           (result_valid),
        .result_i               (result_i),
        .result_q               (result_q),
        .sfd_pattern            (cfg_sfd_pattern),
        .sfd_length             (cfg_sfd_length),
        .sfd_timeout            (cfg_sfd_timeout),
        .carrier_tracking       (cfg_control_carrier_tracking),
        .tracking_step          (cfg_tracking_step),
        .word0                  (rx_word0),
        .adjust_load            (adjust_load),
        .adjust_quotient        (divide_quotient),
        .adjust_remainder       (divide_remainder),
        .decision_valid         (decision_valid),
        .matched                (matched),
        .timed_out              (timed_out),
        .reference_negative_i   (reference_negative_i),
        .reference_negative_q   (reference_negative_q),
        .frequency_adjust       (frequency_adjust),
        .frequency_adjust_delta (frequency_adjust_delta),
        .frequency_adjust_word  (frequency_adjust_word)
    );

    // ------------------------------------------------------------------------
    // Demodulator
    // ------------------------------------------------------------------------

    logic seed_load;

    // Cleared with the despreader. The decoder gate can close with a soft
    // value still in this pipeline, and it must not reach the next reception.
    demodulator u_demodulator (
        .clk                  (clk),
        .rst_n                (rst_n),
        .clear                (picker_clear),
        .seed_load            (seed_load),
        .seed                 (cfg_scrambler_seed),
        .advance              (window_start && data_mode),
        .chips_current        (chips_current),
        .chips_next_first     (chips_next),
        .active               (state == DATA),
        .result_valid         (result_valid),
        .result_i             (result_i),
        .result_q             (result_q),
        .result_half          (result_half),
        .reference_negative_i (reference_negative_i),
        .reference_negative_q (reference_negative_q),
        .shift                (cfg_scaling_demodulator_shift),
        .soft_valid           (soft_valid),
        .soft_l0              (soft_l0),
        .soft_l1              (soft_l1)
    );

    // ------------------------------------------------------------------------
    // Window base arithmetic
    // ------------------------------------------------------------------------

    logic        advance_pending;
    logic        settle_pending;
    logic        add_waiting;
    logic [11:0] window_symbol;
    logic [11:0] decision_symbol;
    logic [4:0]  position_sum;
    logic [31:0] word_addend;
    logic [31:0] word_sum;
    logic [3:0]  position_next;
    logic        base_change;
    logic [4:0]  setup_sum;

    // One adder serves every move of the base: a symbol (101.6 words in the
    // search, 12.8 in the data), a timing step, or a divided sample count
    assign position_sum = {1'b0, base_position} + (data_mode ? 5'd8 : 5'd6);
    assign word_sum     = base_word + word_addend;

    // The tracker's start steps run beside the setup divide and may land in
    // its last cycle, so both go into one move. The sum is kept one above
    // the new position, which runs from -1 to 19.
    assign setup_sum = 5'(base_position) + 5'(divide_remainder) + 5'd1
                     + 5'(step_late) - 5'(step_early);

    always_comb begin
        word_addend   = '0;
        position_next = base_position;
        base_change   = 1'b1;
        if (advance_pending) begin
            word_addend   = (data_mode ? 32'd12 : 32'd101) + 32'(position_sum >= 5'd10);
            position_next = (position_sum >= 5'd10) ? 4'(position_sum - 5'd10) : position_sum[3:0];
        end else if (divide_done && state == SETUP) begin
            if (setup_sum == 5'd0) begin
                word_addend   = 32'(divide_quotient) - 32'd1;
                position_next = 4'd9;
            end else if (setup_sum > 5'd10) begin
                word_addend   = 32'(divide_quotient) + 32'd1;
                position_next = 4'(setup_sum - 5'd11);
            end else begin
                word_addend   = 32'(divide_quotient);
                position_next = 4'(setup_sum - 5'd1);
            end
        end else if (step_early) begin
            word_addend   = (base_position == 4'd0) ? 32'hFFFF_FFFF : 32'd0;
            position_next = (base_position == 4'd0) ? 4'd9 : base_position - 4'd1;
        end else if (step_late) begin
            word_addend   = 32'(base_position == 4'd9);
            position_next = (base_position == 4'd9) ? 4'd0 : base_position + 4'd1;
        end else if (divide_done && state == STS_DIVIDE) begin
            word_addend   = 32'(divide_quotient);
            position_next = divide_remainder;
        end else begin
            base_change = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic signed [7:0] offset_saturated;

    assign offset_saturated = (offset > 10'sd127) ? 8'sd127
                            : (offset < -10'sd128) ? -8'sd128
                            : offset[7:0];

    always_comb begin
        divide_start  = 1'b0;
        divide_value  = start_samples;
        picker_clear  = 1'b0;
        detect_clear  = 1'b0;
        add_symbol    = 1'b0;
        add_data      = 1'b0;
        add_sts       = 1'b0;
        seed_load     = 1'b0;
        adjust_load   = change_pending && divide_done;

        if (sfd_start || reception_stop) begin
            picker_clear  = 1'b1;
            detect_clear  = 1'b1;
        end else begin
            case (state)
                IDLE: begin
                end

                SETUP: begin
                    divide_start = setup_start;
                    if (divide_done) begin
                        divide_start = 1'b1;
                        divide_value = change_samples;
                    end
                end

                FOUND: begin
                    if ((window_symbol == sfd_symbol + 12'd1) && base_ready) begin
                        picker_clear = 1'b1;
                        if (cfg_control_sts_present) begin
                            divide_start = 1'b1;
                            divide_value = {6'd0, cfg_sts_blocks, 10'd0} + 22'(base_position);
                        end else begin
                            seed_load = 1'b1;
                        end
                    end
                end

                STS_DIVIDE: begin
                    add_sts = divide_done;
                end

                STS_TRACK: begin
                    seed_load = !tracker_busy && !step_early && !step_late;
                end

                default: begin
                end
            endcase

            if ((state == SEARCH || state == DATA) && (timed_out || stop_arrived)) begin
                picker_clear = 1'b1;
            end

            // A despread symbol's add waits for the previous symbol's decision,
            // so that it takes the F that decision leaves
            add_symbol = add_waiting && (decision_symbol + 12'd1 == window_symbol);
            add_data   = advance_pending && data_mode;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            first_symbol    <= '0;
            tap             <= '0;
            setup_start     <= 1'b0;
            change_pending  <= 1'b0;
            running         <= 1'b0;
            data_mode       <= 1'b0;
            base_ready      <= 1'b0;
            base_word       <= '0;
            base_position   <= '0;
            advance_pending <= 1'b0;
            settle_pending  <= 1'b0;
            add_waiting     <= 1'b0;
            window_symbol   <= '0;
            decision_symbol <= '0;
            sfd_found       <= 1'b0;
            sfd_symbol      <= '0;
            timing_offset   <= '0;
            search_failed   <= 1'b0;
        end else begin
            sfd_found     <= 1'b0;
            search_failed <= 1'b0;
            setup_start   <= 1'b0;

            if (adjust_load) begin
                change_pending <= 1'b0;
            end

            if (sfd_start) begin
                state           <= SETUP;
                base_word       <= rx_word0;
                base_position   <= '0;
                first_symbol    <= sfd_first_symbol;
                tap             <= data_tap;
                setup_start     <= 1'b1;
                change_pending  <= 1'b0;
                running         <= 1'b0;
                data_mode       <= 1'b0;
                base_ready      <= 1'b0;
                advance_pending <= 1'b0;
                settle_pending  <= 1'b0;
                add_waiting     <= 1'b0;
                window_symbol   <= sfd_first_symbol - 12'd1;
                decision_symbol <= sfd_first_symbol - 12'd1;
            end else if (reception_stop) begin
                state           <= IDLE;
                change_pending  <= 1'b0;
                running         <= 1'b0;
                data_mode       <= 1'b0;
                base_ready      <= 1'b0;
                advance_pending <= 1'b0;
                settle_pending  <= 1'b0;
                add_waiting     <= 1'b0;
            end else begin
                // Window base follows each window start
                if (add_symbol) begin
                    add_waiting <= 1'b0;
                end
                if (window_start) begin
                    base_ready      <= 1'b0;
                    advance_pending <= 1'b1;
                    add_waiting     <= !data_mode;
                    window_symbol   <= window_symbol + 12'd1;
                end
                if (base_change) begin
                    base_word     <= word_sum;
                    base_position <= position_next;
                end
                if (advance_pending) begin
                    advance_pending <= 1'b0;
                    settle_pending  <= 1'b1;
                end
                if (settle_pending && !advance_pending && !add_waiting && !tracker_busy
                        && !step_early && !step_late) begin
                    settle_pending <= 1'b0;
                    base_ready     <= 1'b1;
                end

                case (state)
                    IDLE: begin
                    end

                    // The first window waits for the tracker's start value
                    SETUP: begin
                        if (divide_done) begin
                            settle_pending <= 1'b1;
                            running        <= 1'b1;
                            change_pending <= 1'b1;
                            state          <= SEARCH;
                        end
                    end

                    SEARCH: begin
                        if (decision_valid) begin
                            decision_symbol <= decision_symbol + 12'd1;
                        end
                        if (matched) begin
                            sfd_symbol <= decision_symbol + 12'd1;
                            state      <= FOUND;
                        end else if (timed_out) begin
                            search_failed <= 1'b1;
                            running       <= 1'b0;
                            state         <= IDLE;
                        end
                    end

                    // Wait for the base of symbol s + 2, where the STS starts
                    FOUND: begin
                        if ((window_symbol == sfd_symbol + 12'd1) && base_ready) begin
                            sfd_found     <= 1'b1;
                            timing_offset <= offset_saturated;
                            base_ready    <= 1'b0;
                            if (cfg_control_sts_present) begin
                                state <= STS_DIVIDE;
                            end else begin
                                data_mode  <= 1'b1;
                                base_ready <= 1'b1;
                                state      <= DATA;
                            end
                        end
                    end

                    STS_DIVIDE: begin
                        if (divide_done) begin
                            state <= STS_TRACK;
                        end
                    end

                    STS_TRACK: begin
                        if (seed_load) begin
                            data_mode  <= 1'b1;
                            base_ready <= 1'b1;
                            state      <= DATA;
                        end
                    end

                    DATA: begin
                        if (stop_arrived) begin
                            running    <= 1'b0;
                            base_ready <= 1'b0;
                            state      <= IDLE;
                        end
                    end

                    default: state <= IDLE;
                endcase
            end
        end
    end

endmodule
