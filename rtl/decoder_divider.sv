// ============================================================================
// decoder_divider.sv : serial restoring divider by a constant
// ============================================================================

module decoder_divider #(
    parameter int WIDTH           = 22,
    parameter int DIVISOR         = 10,
    parameter int REMAINDER_WIDTH = $clog2(DIVISOR)
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       clear,
    input  logic                       start,
    input  logic [WIDTH-1:0]           dividend,
    output logic                       done,
    output logic [WIDTH-1:0]           quotient,
    output logic [REMAINDER_WIDTH-1:0] remainder
);

    localparam int COUNT_WIDTH = $clog2(WIDTH + 1);

    logic                       busy;
    logic [COUNT_WIDTH-1:0]     count;
    logic [REMAINDER_WIDTH:0]   trial;
    logic                       fits;

    assign trial = {remainder, quotient[WIDTH-1]};
    assign fits  = trial >= (REMAINDER_WIDTH + 1)'(DIVISOR);

    // Dividend shifts out at the top while quotient bits enter at the bottom
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            count     <= '0;
            quotient  <= '0;
            remainder <= '0;
        end else if (clear) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                count     <= COUNT_WIDTH'(WIDTH);
                quotient  <= dividend;
                remainder <= '0;
            end else if (busy) begin
                if (fits) begin
                    remainder <= REMAINDER_WIDTH'(trial - (REMAINDER_WIDTH + 1)'(DIVISOR));
                end else begin
                    remainder <= trial[REMAINDER_WIDTH-1:0];
                end
                quotient <= {quotient[WIDTH-2:0], fits};
                count    <= count - 1'b1;
                if (count == COUNT_WIDTH'(1)) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
