// ============================================================================
// dc_estimator.sv : running DC level of one rail
// ============================================================================

module dc_estimator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [31:0]       rx_word0,
    input  logic              gain_step,
    input  logic              in_valid,
    input  logic [31:0]       in_word,
    input  logic [59:0]       in_samples,
    output logic signed [6:0] estimate
);

    typedef enum logic [1:0] {
        LOAD,
        ACQUIRE,
        TRACK
    } rate_t;

    // Words of acquisition after W0 and from a gain step
    localparam logic signed [31:0] ACQUIRE_WORDS = 32'sd383;
    localparam logic [8:0]         STEP_WORDS    = 9'd384;

    logic signed [31:0] word_distance;
    logic [8:0]         step_count;
    logic [8:0]         word_count;
    rate_t              rate_next;
    rate_t              half_rate;
    rate_t              sum_rate;
    logic signed [8:0]  half_sum_next [2];
    logic signed [8:0]  half_sum [2];
    logic               half_valid;
    logic signed [9:0]  word_sum;
    logic               sum_valid;
    logic signed [21:0] level;
    logic signed [22:0] level_error;
    logic signed [21:0] level_step;
    logic signed [29:0] scaled_high;
    logic signed [29:0] scaled_low;
    logic signed [29:0] scaled;

    // Word sum, five samples a stage
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            half_sum_next[half] = '0;
            for (int sample = 0; sample < 5; sample++) begin
                half_sum_next[half] = half_sum_next[half]
                    + 9'(signed'(in_samples[(half * 5 + sample) * 6 +: 6]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            sum_valid  <= 1'b0;
        end else begin
            half_valid <= in_valid;
            sum_valid  <= half_valid;
        end
    end

    // Rate by the word's place against W0 and the last gain step
    // The word that enters in the cycle of a step pulse starts a new
    // acquisition, because the front end's DC moves with the gain. The count
    // rests at STEP_WORDS when no step is in reach.
    assign word_distance = signed'(in_word - rx_word0);
    assign word_count    = gain_step ? 9'd0 : step_count;

    always_comb begin
        if (word_distance <= 32'sd0) begin
            rate_next = LOAD;
        end else if (word_distance <= ACQUIRE_WORDS || word_count != STEP_WORDS) begin
            rate_next = ACQUIRE;
        end else begin
            rate_next = TRACK;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= STEP_WORDS;
        end else if (in_valid && rate_next == LOAD) begin
            step_count <= STEP_WORDS;
        end else if (in_valid && word_count != STEP_WORDS) begin
            step_count <= word_count + 9'd1;
        end else begin
            step_count <= word_count;
        end
    end

    always_ff @(posedge clk) begin
        half_sum[0] <= half_sum_next[0];
        half_sum[1] <= half_sum_next[1];
        half_rate   <= rate_next;
        word_sum    <= 10'(half_sum[0]) + 10'(half_sum[1]);
        sum_rate    <= half_rate;
    end

    // Level, ten times the DC with eight fraction bits
    assign level_error = (23'(word_sum) <<< 8) - 23'(level);
    assign level_step  = (sum_rate == ACQUIRE) ? 22'(level_error >>> 6) : 22'(level_error >>> 10);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
        end else if (sum_valid && sum_rate == LOAD) begin
            level <= 22'(word_sum) <<< 8;
        end else if (sum_valid) begin
            level <= level + level_step;
        end
    end

    // Estimate, (205 M + 2^18) >>> 19 over two stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_high <= '0;
            scaled_low  <= 30'sd262144;
            estimate    <= '0;
        end else begin
            scaled_high <= (30'(level) <<< 7) + (30'(level) <<< 6) + (30'(level) <<< 3);
            scaled_low  <= (30'(level) <<< 2) + 30'(level) + 30'sd262144;
            estimate    <= 7'(scaled >>> 19);
        end
    end

    assign scaled = scaled_high + scaled_low;

endmodule
