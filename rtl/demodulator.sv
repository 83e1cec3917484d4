// ============================================================================
// demodulator.sv : BPM-BPSK soft values and data scrambler
// ============================================================================

module demodulator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,

    // Scrambler
    input  logic               seed_load,
    input  logic [14:0]        seed,
    input  logic               advance,
    output logic [7:0]         chips_current,
    output logic [1:0]         chips_next_first,

    // Half sums from the despreader
    input  logic               active,
    input  logic               result_valid,
    input  logic signed [12:0] result_i,
    input  logic signed [12:0] result_q,
    input  logic               result_half,

    // Projection and scaling
    input  logic               reference_negative_i,
    input  logic               reference_negative_q,
    input  logic [3:0]         shift,

    // Soft values, positive for a coded 1
    output logic               soft_valid,
    output logic signed [3:0]  soft_l0,
    output logic signed [3:0]  soft_l1
);

    // ------------------------------------------------------------------------
    // Scrambler, eight steps a symbol
    // ------------------------------------------------------------------------

    logic [14:0] lfsr;
    logic [7:0]  chips_next;
    logic [14:0] step_input;
    logic [14:0] step_state;
    logic [7:0]  step_chips;

    assign step_input = seed_load ? seed : lfsr;

    always_comb begin
        step_state = step_input;
        step_chips = '0;
        for (int t = 0; t < 8; t++) begin
            step_chips[t] = step_state[14] ^ step_state[13];
            step_state    = {step_state[13:0], step_chips[t]};
        end
    end

    assign chips_next_first = chips_next[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr          <= '0;
            chips_current <= '0;
            chips_next    <= '0;
        end else if (seed_load) begin
            lfsr       <= step_state;
            chips_next <= step_chips;
        end else if (advance) begin
            lfsr          <= step_state;
            chips_current <= chips_next;
            chips_next    <= step_chips;
        end
    end

    // ------------------------------------------------------------------------
    // Projection on the reference signs, one half at a time
    // ------------------------------------------------------------------------

    logic signed [13:0] projection;
    logic               stage_a_valid;
    logic signed [13:0] r0;
    logic signed [13:0] r1;

    assign projection = (14'(result_i) ^ {14{reference_negative_i}})
                      + (14'(result_q) ^ {14{reference_negative_q}})
                      + 14'(reference_negative_i) + 14'(reference_negative_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
            r0            <= '0;
            r1            <= '0;
        end else if (clear) begin
            stage_a_valid <= 1'b0;
        end else begin
            stage_a_valid <= active && result_valid && result_half;
            if (active && result_valid && !result_half) begin
                r0 <= projection;
            end
            if (active && result_valid && result_half) begin
                r1 <= projection;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position and polarity values
    // ------------------------------------------------------------------------

    logic signed [14:0] magnitude_0;
    logic signed [14:0] magnitude_1;
    logic signed [14:0] position_value;
    logic signed [14:0] polarity_value;
    logic               stage_b_valid;
    logic signed [14:0] position_held;
    logic signed [14:0] polarity_held;
    logic signed [14:0] position_shifted;
    logic signed [14:0] polarity_shifted;

    assign magnitude_0    = r0[13] ? -15'(r0) : 15'(r0);
    assign magnitude_1    = r1[13] ? -15'(r1) : 15'(r1);
    assign position_value = magnitude_1 - magnitude_0;
    assign polarity_value = (magnitude_1 > magnitude_0) ? -15'(r1) : -15'(r0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_b_valid <= 1'b0;
            position_held <= '0;
            polarity_held <= '0;
        end else if (clear) begin
            stage_b_valid <= 1'b0;
        end else begin
            stage_b_valid <= stage_a_valid;
            if (stage_a_valid) begin
                position_held <= position_value;
                polarity_held <= polarity_value;
            end
        end
    end

    assign position_shifted = position_held >>> shift;
    assign polarity_shifted = polarity_held >>> shift;

    function automatic logic signed [3:0] saturate4(input logic signed [14:0] value);
        if (value > 15'sd7) begin
            return 4'sd7;
        end else if (value < -15'sd8) begin
            return -4'sd8;
        end else begin
            return value[3:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
            soft_l0    <= '0;
            soft_l1    <= '0;
        end else if (clear) begin
            soft_valid <= 1'b0;
        end else begin
            soft_valid <= stage_b_valid;
            if (stage_b_valid) begin
                soft_l0 <= saturate4(position_shifted);
                soft_l1 <= saturate4(polarity_shifted);
            end
        end
    end

endmodule
