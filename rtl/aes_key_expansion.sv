// ============================================================================
// aes_key_expansion.sv : next AES-128 round key from the current one
// ============================================================================

module aes_key_expansion (
    input  logic [127:0] round_key,
    input  logic [7:0]   rcon,
    output logic [127:0] next_key
);

    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    logic [31:0] rotated;
    logic [31:0] substituted;
    logic [31:0] mixed;

    assign word0 = round_key[127:96];
    assign word1 = round_key[95:64];
    assign word2 = round_key[63:32];
    assign word3 = round_key[31:0];

    // RotWord and SubWord
    assign rotated = {word3[23:0], word3[31:24]};

    for (genvar i = 0; i < 4; i++) begin : g_sbox
        aes_sbox u_sbox (
            .data_in  (rotated[8*i +: 8]),
            .data_out (substituted[8*i +: 8])
        );
    end

    assign mixed = substituted ^ {rcon, 24'd0};

    // Each word is the running sum, so the prefix sums of the old words are
    // formed beside the S-boxes.
    assign next_key[127:96] = mixed ^ word0;
    assign next_key[95:64]  = mixed ^ (word0 ^ word1);
    assign next_key[63:32]  = mixed ^ (word0 ^ word1 ^ word2);
    assign next_key[31:0]   = mixed ^ (word0 ^ word1 ^ word2 ^ word3);

endmodule
