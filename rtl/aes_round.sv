// ============================================================================
// aes_round.sv : one AES-128 encryption round
// ============================================================================

// Byte 0 of the state is bits 127:120, and byte 4c + r sits in row r of
// column c, as in FIPS-197.

module aes_round (
    input  logic [127:0] state,
    input  logic [127:0] round_key,
    output logic [127:0] mixed_state,
    output logic [127:0] final_state
);

    function automatic logic [7:0] xtime(input logic [7:0] value);
        return {value[6:0], 1'b0} ^ (value[7] ? 8'h1B : 8'h00);
    endfunction

    logic [7:0] substituted [16];
    logic [7:0] shifted [16];
    logic [7:0] mixed [16];

    // SubBytes
    for (genvar i = 0; i < 16; i++) begin : g_sbox
        aes_sbox u_sbox (
            .data_in  (state[127 - 8*i -: 8]),
            .data_out (substituted[i])
        );
    end

    // ShiftRows
    for (genvar c = 0; c < 4; c++) begin : g_shift_column
        for (genvar r = 0; r < 4; r++) begin : g_shift_row
            assign shifted[4*c + r] = substituted[4*((c + r) % 4) + r];
        end
    end

    // MixColumns
    for (genvar c = 0; c < 4; c++) begin : g_mix
        logic [7:0] s0;
        logic [7:0] s1;
        logic [7:0] s2;
        logic [7:0] s3;
        assign s0 = shifted[4*c];
        assign s1 = shifted[4*c + 1];
        assign s2 = shifted[4*c + 2];
        assign s3 = shifted[4*c + 3];
        assign mixed[4*c]     = xtime(s0 ^ s1) ^ s1 ^ s2 ^ s3;
        assign mixed[4*c + 1] = xtime(s1 ^ s2) ^ s2 ^ s3 ^ s0;
        assign mixed[4*c + 2] = xtime(s2 ^ s3) ^ s3 ^ s0 ^ s1;
        assign mixed[4*c + 3] = xtime(s3 ^ s0) ^ s0 ^ s1 ^ s2;
    end

    // AddRoundKey
    for (genvar i = 0; i < 16; i++) begin : g_add_key
        assign mixed_state[127 - 8*i -: 8] = mixed[i] ^ round_key[127 - 8*i -: 8];
        assign final_state[127 - 8*i -: 8] = shifted[i] ^ round_key[127 - 8*i -: 8];
    end

endmodule
