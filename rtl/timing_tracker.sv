// ============================================================================
// timing_tracker.sv : sample clock drift register and timing offset
// ============================================================================

module timing_tracker (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               start,
    input  logic               enable,
    input  logic signed [15:0] frequency,
    input  logic [13:0]        start_span,
    input  logic               frequency_adjust,
    input  logic signed [15:0] frequency_adjust_delta,
    input  logic               add_symbol,
    input  logic               add_data,
    input  logic               add_sts,
    input  logic [5:0]         sts_blocks,
    output logic signed [9:0]  offset,
    output logic               step_early,
    output logic               step_late,
    output logic               busy
);

    // One sample of drift, 6.5 x 2^24, and half of it
    localparam logic signed [33:0] ONE_SAMPLE  = 34'sd109051904;
    localparam logic signed [33:0] HALF_SAMPLE = 34'sd54525952;

    typedef enum logic [2:0] {
        IDLE,
        MULTIPLY,
        SYMBOL_ADD,
        SYMBOL_SUBTRACT,
        DATA_ADD,
        REDUCE
    } state_t;

    state_t             state;
    logic signed [33:0] drift;
    logic signed [33:0] term;
    logic [13:0]        multiplier;
    logic signed [15:0] loop_frequency;

    // ------------------------------------------------------------------------
    // Carrier loop frequency
    // ------------------------------------------------------------------------

    // F as the carrier decisions leave it, ahead of the derotator, which
    // applies each change three symbols later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_frequency <= '0;
        end else if (start) begin
            loop_frequency <= frequency;
        end else if (frequency_adjust) begin
            loop_frequency <= loop_frequency + frequency_adjust_delta;
        end
    end

    // ------------------------------------------------------------------------
    // Shared adder; 1016 F is added as 1024 F less 8 F, with term = 8 F
    // ------------------------------------------------------------------------

    logic signed [33:0] operand;
    logic               subtract;
    logic signed [33:0] sum;
    logic               reduce_down;
    logic               reduce_up;

    always_comb begin
        operand  = term;
        subtract = 1'b0;
        case (state)
            MULTIPLY:        operand = multiplier[0] ? term : 34'sd0;
            SYMBOL_ADD:      operand = term <<< 7;
            SYMBOL_SUBTRACT: subtract = 1'b1;
            DATA_ADD:        operand = term <<< 4;
            REDUCE: begin
                operand  = ONE_SAMPLE;
                subtract = !drift[33];
            end
            default: begin
            end
        endcase
    end

    // The register holds the drift plus half a sample, so that keeping it
    // within 0 and one sample rounds the offset to the nearest sample.
    assign sum         = drift + (subtract ? ~operand : operand) + 34'(subtract);
    assign reduce_down = !drift[33] && !sum[33];
    assign reduce_up   = drift[33];
    assign busy        = state != IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            drift      <= HALF_SAMPLE;
            term       <= '0;
            offset     <= '0;
            multiplier <= '0;
            step_early <= 1'b0;
            step_late  <= 1'b0;
        end else begin
            step_early <= 1'b0;
            step_late  <= 1'b0;

            if (clear) begin
                state  <= IDLE;
                drift  <= HALF_SAMPLE;
                offset <= '0;
            end else if (start) begin
                drift      <= HALF_SAMPLE;
                offset     <= '0;
                term       <= (34'(frequency) <<< 9) - (34'(frequency) <<< 2);
                multiplier <= start_span;
                state      <= enable ? MULTIPLY : IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (enable && add_symbol) begin
                            term  <= 34'(loop_frequency) <<< 3;
                            state <= SYMBOL_ADD;
                        end else if (enable && add_data) begin
                            term  <= 34'(loop_frequency) <<< 3;
                            state <= DATA_ADD;
                        end else if (enable && add_sts) begin
                            term       <= 34'(loop_frequency) <<< 10;
                            multiplier <= 14'(sts_blocks);
                            state      <= MULTIPLY;
                        end
                    end

                    // Start value 508 F x span, or blocks x 1024 F for the
                    // STS, by shift and add over the multiplier's bits
                    MULTIPLY: begin
                        drift      <= sum;
                        term       <= term <<< 1;
                        multiplier <= multiplier >> 1;
                        if (multiplier[13:1] == '0) begin
                            state <= REDUCE;
                        end
                    end

                    SYMBOL_ADD: begin
                        drift <= sum;
                        state <= SYMBOL_SUBTRACT;
                    end

                    SYMBOL_SUBTRACT, DATA_ADD: begin
                        drift <= sum;
                        state <= REDUCE;
                    end

                    REDUCE: begin
                        if (reduce_down) begin
                            drift      <= sum;
                            offset     <= offset - 1'b1;
                            step_early <= 1'b1;
                        end else if (reduce_up) begin
                            drift     <= sum;
                            offset    <= offset + 1'b1;
                            step_late <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end

                    default: state <= IDLE;
                endcase
            end
        end
    end

endmodule
