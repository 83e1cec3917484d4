// ============================================================================
// timing_tracker.sv : sample clock drift register and timing offset
// ============================================================================

module timing_tracker (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               enable,
    input  logic signed [15:0] frequency,
    input  logic               add_symbol,
    input  logic               add_data,
    input  logic               add_sts,
    input  logic [5:0]         sts_blocks,
    output logic signed [9:0]  offset,
    output logic               step_early,
    output logic               step_late,
    output logic               busy
);

    // One sample of drift, 6.5 x 2^24
    localparam logic signed [33:0] ONE_SAMPLE = 34'sd109051904;

    typedef enum logic [2:0] {
        IDLE,
        SYMBOL_ADD,
        SYMBOL_SUBTRACT,
        DATA_ADD,
        STS_ADD,
        REDUCE
    } state_t;

    state_t             state;
    logic signed [33:0] drift;
    logic signed [33:0] term;
    logic [5:0]         blocks_left;
    logic [2:0]         sts_count;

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
            SYMBOL_ADD:      operand = term <<< 7;
            SYMBOL_SUBTRACT: subtract = 1'b1;
            DATA_ADD:        operand = term <<< 4;
            STS_ADD:         operand = blocks_left[0] ? term : 34'sd0;
            REDUCE: begin
                operand  = ONE_SAMPLE;
                subtract = !drift[33];
            end
            default: begin
            end
        endcase
    end

    assign sum         = drift + (subtract ? ~operand : operand) + 34'(subtract);
    assign reduce_down = !drift[33] && !sum[33];
    assign reduce_up   = drift[33] && (sum[33] || (sum == '0));
    assign busy        = state != IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            drift       <= '0;
            term        <= '0;
            offset      <= '0;
            blocks_left <= '0;
            sts_count   <= '0;
            step_early  <= 1'b0;
            step_late   <= 1'b0;
        end else begin
            step_early <= 1'b0;
            step_late  <= 1'b0;

            if (clear) begin
                state  <= IDLE;
                drift  <= '0;
                offset <= '0;
            end else begin
                case (state)
                    IDLE: begin
                        if (enable && add_symbol) begin
                            term  <= 34'(frequency) <<< 3;
                            state <= SYMBOL_ADD;
                        end else if (enable && add_data) begin
                            term  <= 34'(frequency) <<< 3;
                            state <= DATA_ADD;
                        end else if (enable && add_sts) begin
                            term        <= 34'(frequency) <<< 10;
                            blocks_left <= sts_blocks;
                            sts_count   <= 3'd0;
                            state       <= STS_ADD;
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

                    // blocks x 1024 F by shift and add
                    STS_ADD: begin
                        drift       <= sum;
                        term        <= term <<< 1;
                        blocks_left <= blocks_left >> 1;
                        sts_count   <= sts_count + 1'b1;
                        if (sts_count == 3'd5) begin
                            state <= REDUCE;
                        end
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
