// ============================================================================
// viterbi_decoder.sv : four-state Viterbi decoder, register exchange
// ============================================================================

module viterbi_decoder (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              restart,
    input  logic              stream,

    // Soft pair of one data symbol
    input  logic              soft_valid,
    input  logic signed [3:0] soft_l0,
    input  logic signed [3:0] soft_l1,
    input  logic              soft_last,

    // Decoded bits in order
    output logic              bit_valid,
    output logic              bit_value,

    // Path into state zero after the last symbol of a part
    output logic              path_valid,
    output logic [23:0]       path_zero
);

    localparam int DEPTH = 24;

    // Path metrics wrap, so they are compared by their difference
    localparam logic [9:0] UNREACHED = 10'h380;

    logic [9:0]       metric    [4];
    logic [DEPTH-1:0] survivor  [4];
    logic [4:0]       count;

    assign path_zero = survivor[0];

    function automatic logic not_less(input logic [9:0] first, input logic [9:0] second);
        logic signed [9:0] difference;
        difference = first - second;
        return difference >= 10'sd0;
    endfunction

    // ------------------------------------------------------------------------
    // Branch metrics and candidates
    // ------------------------------------------------------------------------

    logic [9:0] candidate [4][2];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int y = 0; y < 2; y++) begin
                logic       b;
                logic       x;
                logic       c0;
                logic       c1;
                logic [9:0] branch;
                b      = s[1];
                x      = s[0];
                c0     = b ^ y[0];
                c1     = b ^ x ^ y[0];
                branch = (c0 ? 10'(soft_l0) : -10'(soft_l0)) + (c1 ? 10'(soft_l1) : -10'(soft_l1));
                candidate[s][y] = metric[{x, y[0]}] + branch;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Select, then output
    // ------------------------------------------------------------------------

    logic             stage2_valid;
    logic             stage2_last;
    logic [1:0]       best_low;
    logic [1:0]       best_high;
    logic [1:0]       best;
    logic [DEPTH-1:0] flush;
    logic [4:0]       flush_count;

    assign best_low  = not_less(metric[0], metric[1]) ? 2'd0 : 2'd1;
    assign best_high = not_less(metric[2], metric[3]) ? 2'd2 : 2'd3;
    assign best      = not_less(metric[best_low], metric[best_high]) ? best_low : best_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_last  <= 1'b0;
            count        <= '0;
            bit_valid    <= 1'b0;
            bit_value    <= 1'b0;
            path_valid   <= 1'b0;
            flush        <= '0;
            flush_count  <= '0;
            for (int s = 0; s < 4; s++) begin
                metric[s]   <= (s == 0) ? 10'd0 : UNREACHED;
                survivor[s] <= '0;
            end
        end else begin
            bit_valid  <= 1'b0;
            path_valid <= 1'b0;

            // Compare and select, ties to the predecessor with b(n-2) = 0
            stage2_valid <= soft_valid && !restart;
            stage2_last  <= soft_last;
            if (restart) begin
                count <= '0;
                for (int s = 0; s < 4; s++) begin
                    metric[s] <= (s == 0) ? 10'd0 : UNREACHED;
                end
            end else if (soft_valid) begin
                if (count != 5'd31) begin
                    count <= count + 1'b1;
                end
                for (int s = 0; s < 4; s++) begin
                    if (not_less(candidate[s][0], candidate[s][1])) begin
                        metric[s]   <= candidate[s][0];
                        survivor[s] <= {survivor[{s[0], 1'b0}][DEPTH-2:0], s[1]};
                    end else begin
                        metric[s]   <= candidate[s][1];
                        survivor[s] <= {survivor[{s[0], 1'b1}][DEPTH-2:0], s[1]};
                    end
                end
            end

            // Output of the oldest bit, or the flush of the path into state 0
            if (stage2_valid && stage2_last) begin
                path_valid <= 1'b1;
                if (stream) begin
                    flush       <= survivor[0];
                    flush_count <= 5'd22;
                end
            end else if (stage2_valid && stream && (count >= 5'(DEPTH))) begin
                bit_valid <= 1'b1;
                bit_value <= survivor[best][DEPTH-1];
            end else if (flush_count != 5'd0) begin
                bit_valid   <= 1'b1;
                bit_value   <= flush[DEPTH-1];
                flush       <= {flush[DEPTH-2:0], 1'b0};
                flush_count <= flush_count - 1'b1;
            end
        end
    end

endmodule
