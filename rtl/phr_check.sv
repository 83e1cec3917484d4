// ============================================================================
// phr_check.sv : PHR single error correction, double error detection
// ============================================================================

module phr_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        check,
    input  logic [18:0] phr,
    output logic        done,
    output logic        passed,
    output logic [12:0] data
);

    // Bit m of phr holds position m + 1; bit 18 is the overall parity
    localparam int DATA_POSITION [13] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18};

    logic [4:0]  syndrome;
    logic        parity;
    logic [18:0] corrected;
    logic        correctable;

    always_comb begin
        syndrome = '0;
        for (int p = 1; p <= 18; p++) begin
            if (phr[p - 1]) begin
                syndrome = syndrome ^ 5'(p);
            end
        end
        parity = ^phr;

        // Flip the bit that the syndrome names when the overall parity is off
        corrected   = phr;
        correctable = (syndrome == 5'd0) || (parity && (syndrome <= 5'd18));
        for (int p = 1; p <= 18; p++) begin
            if (parity && (syndrome == 5'(p))) begin
                corrected[p - 1] = !phr[p - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done   <= 1'b0;
            passed <= 1'b0;
            data   <= '0;
        end else begin
            done <= check;
            if (check) begin
                passed <= correctable;
                for (int i = 0; i < 13; i++) begin
                    data[i] <= corrected[DATA_POSITION[i] - 1];
                end
            end
        end
    end

endmodule
