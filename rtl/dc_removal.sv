// ============================================================================
// dc_removal.sv : DC subtraction and saturation of each word
// ============================================================================

module dc_removal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] rx_word0,
    input  logic        gain_step,
    input  logic        in_valid,
    input  logic [31:0] in_word,
    input  logic [59:0] in_i,
    input  logic [59:0] in_q,
    output logic        out_valid,
    output logic [31:0] out_word,
    output logic [59:0] out_i,
    output logic [59:0] out_q
);

    logic signed [6:0] estimate_i;
    logic signed [6:0] estimate_q;
    logic [59:0]       corrected_i;
    logic [59:0]       corrected_q;

    dc_estimator u_estimator_i (
        .clk        (clk),
        .rst_n      (rst_n),
        .rx_word0   (rx_word0),
        .gain_step  (gain_step),
        .in_valid   (in_valid),
        .in_word    (in_word),
        .in_samples (in_i),
        .estimate   (estimate_i)
    );

    dc_estimator u_estimator_q (
        .clk        (clk),
        .rst_n      (rst_n),
        .rx_word0   (rx_word0),
        .gain_step  (gain_step),
        .in_valid   (in_valid),
        .in_word    (in_word),
        .in_samples (in_q),
        .estimate   (estimate_q)
    );

    // Subtract and saturate to -32..31
    function automatic logic [5:0] saturate_difference(
        input logic [5:0]        sample,
        input logic signed [6:0] level
    );
        logic signed [7:0] difference;
        difference = 8'(signed'(sample)) - 8'(level);
        if (difference > 8'sd31) begin
            return 6'sd31;
        end else if (difference < -8'sd32) begin
            return -6'sd32;
        end else begin
            return difference[5:0];
        end
    endfunction

    always_comb begin
        for (int lane = 0; lane < 10; lane++) begin
            corrected_i[lane * 6 +: 6] = saturate_difference(in_i[lane * 6 +: 6], estimate_i);
            corrected_q[lane * 6 +: 6] = saturate_difference(in_q[lane * 6 +: 6], estimate_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_word <= in_word;
        out_i    <= corrected_i;
        out_q    <= corrected_q;
    end

endmodule
