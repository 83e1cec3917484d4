// ============================================================================
// restoring_divider.sv : iterative restoring divider, one bit a cycle
// ============================================================================

// Restoring division as in "FPGA Implementation of Fixed point Integer
// Divider Using Iterative Array Structure", section VI: each cycle shifts the
// next dividend bit into the partial remainder and subtracts the divisor, and
// the partial remainder is restored when that trial subtraction borrows. A zero
// divisor never borrows, so it gives an all-ones quotient.

module restoring_divider #(
    parameter int DIVIDEND_WIDTH = 25,
    parameter int DIVISOR_WIDTH = 17
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic                      busy,
    output logic                      done,
    output logic [DIVIDEND_WIDTH-1:0] quotient,
    output logic [DIVISOR_WIDTH-1:0]  remainder
);

    localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);
    localparam logic [COUNT_WIDTH-1:0] LAST_STEP = COUNT_WIDTH'(DIVIDEND_WIDTH - 1);

    logic [COUNT_WIDTH-1:0]   step;
    logic [DIVISOR_WIDTH-1:0] divisor_held;
    logic [DIVISOR_WIDTH:0]   shifted;
    logic [DIVISOR_WIDTH+1:0] trial;
    logic                     borrow;

    // Trial subtraction
    assign shifted = {remainder, quotient[DIVIDEND_WIDTH-1]};
    assign trial = {1'b0, shifted} - {2'b00, divisor_held};
    assign borrow = trial[DIVISOR_WIDTH+1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                step <= step + 1'b1;
                if (step == LAST_STEP) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // The quotient register starts as the dividend and fills from the right
    always_ff @(posedge clk) begin
        if (start) begin
            quotient <= dividend;
            remainder <= '0;
            divisor_held <= divisor;
        end else if (busy) begin
            quotient <= {quotient[DIVIDEND_WIDTH-2:0], !borrow};
            remainder <= borrow ? shifted[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
        end
    end

endmodule
