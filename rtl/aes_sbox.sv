// ============================================================================
// aes_sbox.sv : AES S-box over a composite field
// ============================================================================

// The inverse is taken in GF((2^4)^2): GF(16) modulo x^4 + x + 1, extended by
// Y^2 + Y + lambda with lambda = x^3. The input and output maps below are the
// basis change to that tower (Y^8 + Y^4 + Y^3 + Y + 1 has the root 0x20 there),
// the output map already folded with the affine transform.

module aes_sbox (
    input  logic [7:0] data_in,
    output logic [7:0] data_out
);

    localparam logic [3:0] LAMBDA = 4'h8;

    function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
        logic [6:0] product;
        product = 7'd0;
        for (int i = 0; i < 4; i++) begin
            product = product ^ ({3'd0, a & {4{b[i]}}} << i);
        end
        for (int i = 6; i >= 4; i--) begin
            if (product[i]) begin
                product = product ^ (7'h13 << (i - 4));
            end
        end
        return product[3:0];
    endfunction

    // a^14, which is the inverse for a non-zero a and 0 for a zero
    function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
        logic [3:0] a2;
        logic [3:0] a4;
        logic [3:0] a8;
        a2 = gf16_multiply(a, a);
        a4 = gf16_multiply(a2, a2);
        a8 = gf16_multiply(a4, a4);
        return gf16_multiply(gf16_multiply(a2, a4), a8);
    endfunction

    logic [7:0] mapped;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    logic [7:0] inverse;

    // Into the tower basis
    assign mapped[0] = data_in[0] ^ data_in[5] ^ data_in[7];
    assign mapped[1] = data_in[2];
    assign mapped[2] = data_in[2] ^ data_in[3] ^ data_in[4] ^ data_in[5] ^ data_in[6] ^ data_in[7];
    assign mapped[3] = data_in[3] ^ data_in[4];
    assign mapped[4] = data_in[4] ^ data_in[5] ^ data_in[6];
    assign mapped[5] = data_in[1] ^ data_in[4] ^ data_in[6] ^ data_in[7];
    assign mapped[6] = data_in[2] ^ data_in[3] ^ data_in[5] ^ data_in[7];
    assign mapped[7] = data_in[5] ^ data_in[7];

    assign high = mapped[7:4];
    assign low = mapped[3:0];

    // Inverse of high Y + low
    assign norm = gf16_multiply(gf16_multiply(high, high), LAMBDA) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
    assign norm_inverse = gf16_inverse(norm);
    assign inverse[7:4] = gf16_multiply(high, norm_inverse);
    assign inverse[3:0] = gf16_multiply(high ^ low, norm_inverse);

    // Back to the AES basis, affine transform with constant 0x63
    assign data_out[0] = ~(inverse[0] ^ inverse[2] ^ inverse[6]);
    assign data_out[1] = ~(inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[4] ^ inverse[5]);
    assign data_out[2] = inverse[0] ^ inverse[3] ^ inverse[5] ^ inverse[6];
    assign data_out[3] = inverse[0] ^ inverse[2] ^ inverse[5];
    assign data_out[4] = inverse[0] ^ inverse[1] ^ inverse[3] ^ inverse[4] ^ inverse[5];
    assign data_out[5] = ~(inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[5] ^ inverse[6] ^ inverse[7]);
    assign data_out[6] = ~(inverse[4] ^ inverse[6] ^ inverse[7]);
    assign data_out[7] = inverse[1] ^ inverse[2];

endmodule
