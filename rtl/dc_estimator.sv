// ============================================================================
// dc_estimator.sv : running DC level of one rail
// ============================================================================

module dc_estimator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              in_valid,
    input  logic [59:0]       in_samples,
    output logic signed [6:0] estimate
);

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

    always_ff @(posedge clk) begin
        half_sum[0] <= half_sum_next[0];
        half_sum[1] <= half_sum_next[1];
        word_sum    <= 10'(half_sum[0]) + 10'(half_sum[1]);
    end

    // Level, ten times the DC with eight fraction bits
    assign level_error = (23'(word_sum) <<< 8) - 23'(level);
    assign level_step  = 22'(level_error >>> 10);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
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
