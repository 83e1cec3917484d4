// ============================================================================
// derotator_table.sv : 64-entry cosine and sine of one lane
// ============================================================================

module derotator_table (
    input  logic [5:0]        index,
    output logic signed [7:0] cosine,
    output logic signed [7:0] sine
);

    logic [1:0] quadrant;
    logic [4:0] offset;
    logic [4:0] mirror;
    logic [6:0] near;
    logic [6:0] far;

    assign quadrant = index[5:4];
    assign offset   = {1'b0, index[3:0]};
    assign mirror   = 5'd16 - offset;

    // Quarter wave, round(127 cos(2 pi i / 64)) for i = 0..16
    function automatic logic [6:0] quarter_wave(input logic [4:0] step);
        case (step)
            5'd0:    return 7'd127;
            5'd1:    return 7'd126;
            5'd2:    return 7'd125;
            5'd3:    return 7'd122;
            5'd4:    return 7'd117;
            5'd5:    return 7'd112;
            5'd6:    return 7'd106;
            5'd7:    return 7'd98;
            5'd8:    return 7'd90;
            5'd9:    return 7'd81;
            5'd10:   return 7'd71;
            5'd11:   return 7'd60;
            5'd12:   return 7'd49;
            5'd13:   return 7'd37;
            5'd14:   return 7'd25;
            5'd15:   return 7'd12;
            default: return 7'd0;
        endcase
    endfunction

    assign near = quarter_wave(offset);
    assign far  = quarter_wave(mirror);

    // Quadrant symmetry, with S[p] = C[p - 16]
    always_comb begin
        case (quadrant)
            2'd0: begin
                cosine = signed'({1'b0, near});
                sine   = signed'({1'b0, far});
            end
            2'd1: begin
                cosine = -signed'({1'b0, far});
                sine   = signed'({1'b0, near});
            end
            2'd2: begin
                cosine = -signed'({1'b0, near});
                sine   = -signed'({1'b0, far});
            end
            default: begin
                cosine = signed'({1'b0, far});
                sine   = -signed'({1'b0, near});
            end
        endcase
    end

endmodule
