// ============================================================================
// rs_symbol_buffer.sv : self-compacting queue of received message symbols
// ============================================================================

module rs_symbol_buffer #(
    parameter int DEPTH = 60
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       flush,

    input  logic       push,
    input  logic [5:0] push_data,
    output logic       push_blocked,

    output logic       head_valid,
    output logic [5:0] head_data,
    input  logic       pop
);

    // Each entry moves on when the next one is empty, so a train compacts
    // at one stage in two cycles and the head gives a symbol every other
    // cycle; no read multiplexer or address decode is needed
    logic       occupied [DEPTH];
    logic [5:0] entry    [DEPTH];
    logic       advance  [DEPTH];

    always_comb begin
        for (int i = 0; i < DEPTH - 1; i++) begin
            advance[i] = occupied[i] && !occupied[i + 1];
        end
        advance[DEPTH - 1] = pop && occupied[DEPTH - 1];
    end

    assign push_blocked = push && occupied[0];
    assign head_valid   = occupied[DEPTH - 1];
    assign head_data    = entry[DEPTH - 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                occupied[i] <= 1'b0;
            end
        end else if (flush) begin
            for (int i = 0; i < DEPTH; i++) begin
                occupied[i] <= 1'b0;
            end
        end else begin
            occupied[0] <= (occupied[0] && !advance[0]) || push;
            for (int i = 1; i < DEPTH; i++) begin
                occupied[i] <= (occupied[i] && !advance[i]) || advance[i - 1];
            end
        end
    end

    // Entries are qualified by the occupied flags, so no reset
    always_ff @(posedge clk) begin
        if (push && !occupied[0]) begin
            entry[0] <= push_data;
        end
        for (int i = 1; i < DEPTH; i++) begin
            if (advance[i - 1]) begin
                entry[i] <= entry[i - 1];
            end
        end
    end

endmodule
