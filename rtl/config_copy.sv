// ============================================================================
// config_copy.sv : working copy of configuration fields in one region
// ============================================================================

module config_copy #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             load,
    input  logic [WIDTH-1:0] staged,
    output logic [WIDTH-1:0] working
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            working <= RESET_VALUE;
        end else if (load) begin
            working <= staged;
        end
    end

endmodule
