// ============================================================================
// rs_syndrome.sv : RS(63,55) syndromes S1 to S8 by Horner's rule
// ============================================================================

module rs_syndrome (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        symbol_valid,
    input  logic [5:0]  symbol,
    input  logic        first,
    output logic [47:0] syndromes
);

    // alpha^1 to alpha^8
    localparam logic [5:0] ALPHA_POWER [8] = '{
        6'b000010, 6'b000100, 6'b001000, 6'b010000,
        6'b100000, 6'b000011, 6'b000110, 6'b001100
    };

    for (genvar i = 0; i < 8; i++) begin : g_syndrome
        logic [5:0] scaled;

        gf64_multiply u_scale (
            .a       (syndromes[6 * i +: 6]),
            .b       (ALPHA_POWER[i]),
            .product (scaled)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                syndromes[6 * i +: 6] <= '0;
            end else if (symbol_valid) begin
                syndromes[6 * i +: 6] <= (first ? 6'd0 : scaled) ^ symbol;
            end
        end
    end

endmodule
