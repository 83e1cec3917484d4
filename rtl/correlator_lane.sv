// ============================================================================
// correlator_lane.sv : one CIR tap or STS lag accumulator
// ============================================================================

module correlator_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] item_a,
    input  logic [31:0] item_b,
    input  logic [1:0]  coefficient_a,
    input  logic [1:0]  coefficient_b,
    input  logic        item_first,
    input  logic        item_last,
    output logic [47:0] snapshot
);

    // ------------------------------------------------------------------------
    // Signed terms
    // ------------------------------------------------------------------------

    // A coefficient is {negative, non-zero}. A negated term is the one's
    // complement here, and its +1 is added as a carry further on.
    function automatic logic [16:0] term(input logic [15:0] value, input logic [1:0] coefficient);
        logic [16:0] extended;
        extended = {value[15], value};
        return coefficient[0] ? (coefficient[1] ? ~extended : extended) : 17'd0;
    endfunction

    logic [16:0] sum_i;
    logic [16:0] sum_q;
    logic        carry_b;
    logic        pass_first;
    logic        pass_last;

    always_ff @(posedge clk) begin
        sum_i   <= term(item_a[15:0], coefficient_a)
                   + term(item_b[15:0], coefficient_b)
                   + {16'd0, coefficient_a[1] & coefficient_a[0]};
        sum_q   <= term(item_a[31:16], coefficient_a)
                   + term(item_b[31:16], coefficient_b)
                   + {16'd0, coefficient_a[1] & coefficient_a[0]};
        carry_b <= coefficient_b[1] & coefficient_b[0];
    end

    // Equal in every lane of a leaf, but kept per lane for the fan-out
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_first <= 1'b0;
            pass_last  <= 1'b0;
        end else begin
            pass_first <= item_first;
            pass_last  <= item_last;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators and snapshot
    // ------------------------------------------------------------------------

    logic [23:0] accumulator_i;
    logic [23:0] accumulator_q;
    logic [23:0] next_i;
    logic [23:0] next_q;

    always_comb begin
        next_i = (pass_first ? 24'd0 : accumulator_i) + {{7{sum_i[16]}}, sum_i} + {23'd0, carry_b};
        next_q = (pass_first ? 24'd0 : accumulator_q) + {{7{sum_q[16]}}, sum_q} + {23'd0, carry_b};
    end

    // The accumulators need no enable: idle cycles carry zero coefficients
    always_ff @(posedge clk) begin
        accumulator_i <= next_i;
        accumulator_q <= next_q;
        if (pass_last)
            snapshot <= {next_q, next_i};
    end

endmodule
