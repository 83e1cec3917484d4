// ============================================================================
// gf64_multiply.sv : GF(64) multiplier, polynomial x^6 + x + 1
// ============================================================================

module gf64_multiply (
    input  logic [5:0] a,
    input  logic [5:0] b,
    output logic [5:0] product
);

    logic [10:0] partial;

    always_comb begin
        partial = '0;

        // Carry-less product
        for (int i = 0; i < 6; i++) begin
            if (b[i]) begin
                partial = partial ^ (11'(a) << i);
            end
        end

        // Reduction
        for (int i = 10; i >= 6; i--) begin
            if (partial[i]) begin
                partial = partial ^ (11'h043 << (i - 6));
            end
        end

        product = partial[5:0];
    end

endmodule
