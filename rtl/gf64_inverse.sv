// ============================================================================
// gf64_inverse.sv : GF(64) multiplicative inverse table
// ============================================================================

module gf64_inverse (
    input  logic [5:0] value,
    output logic [5:0] inverse
);

    // Zero maps to zero
    always_comb begin
        case (value)
            6'd0  : inverse = 6'd0;
            6'd1  : inverse = 6'd1;
            6'd2  : inverse = 6'd33;
            6'd3  : inverse = 6'd62;
            6'd4  : inverse = 6'd49;
            6'd5  : inverse = 6'd43;
            6'd6  : inverse = 6'd31;
            6'd7  : inverse = 6'd44;
            6'd8  : inverse = 6'd57;
            6'd9  : inverse = 6'd37;
            6'd10 : inverse = 6'd52;
            6'd11 : inverse = 6'd28;
            6'd12 : inverse = 6'd46;
            6'd13 : inverse = 6'd40;
            6'd14 : inverse = 6'd22;
            6'd15 : inverse = 6'd25;
            6'd16 : inverse = 6'd61;
            6'd17 : inverse = 6'd54;
            6'd18 : inverse = 6'd51;
            6'd19 : inverse = 6'd39;
            6'd20 : inverse = 6'd26;
            6'd21 : inverse = 6'd35;
            6'd22 : inverse = 6'd14;
            6'd23 : inverse = 6'd24;
            6'd24 : inverse = 6'd23;
            6'd25 : inverse = 6'd15;
            6'd26 : inverse = 6'd20;
            6'd27 : inverse = 6'd34;
            6'd28 : inverse = 6'd11;
            6'd29 : inverse = 6'd53;
            6'd30 : inverse = 6'd45;
            6'd31 : inverse = 6'd6;
            6'd32 : inverse = 6'd63;
            6'd33 : inverse = 6'd2;
            6'd34 : inverse = 6'd27;
            6'd35 : inverse = 6'd21;
            6'd36 : inverse = 6'd56;
            6'd37 : inverse = 6'd9;
            6'd38 : inverse = 6'd50;
            6'd39 : inverse = 6'd19;
            6'd40 : inverse = 6'd13;
            6'd41 : inverse = 6'd47;
            6'd42 : inverse = 6'd48;
            6'd43 : inverse = 6'd5;
            6'd44 : inverse = 6'd7;
            6'd45 : inverse = 6'd30;
            6'd46 : inverse = 6'd12;
            6'd47 : inverse = 6'd41;
            6'd48 : inverse = 6'd42;
            6'd49 : inverse = 6'd4;
            6'd50 : inverse = 6'd38;
            6'd51 : inverse = 6'd18;
            6'd52 : inverse = 6'd10;
            6'd53 : inverse = 6'd29;
            6'd54 : inverse = 6'd17;
            6'd55 : inverse = 6'd60;
            6'd56 : inverse = 6'd36;
            6'd57 : inverse = 6'd8;
            6'd58 : inverse = 6'd59;
            6'd59 : inverse = 6'd58;
            6'd60 : inverse = 6'd55;
            6'd61 : inverse = 6'd16;
            6'd62 : inverse = 6'd3;
            6'd63 : inverse = 6'd32;
        endcase
    end

endmodule
