// ============================================================================
// psdu_writer.sv : packs PSDU symbols into bytes for the PSDU buffer
// ============================================================================

module psdu_writer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       abort,
    input  logic       start,
    input  logic [9:0] length,

    input  logic       symbol_valid,
    input  logic [5:0] symbol,

    output logic       psdu_write_enable,
    output logic [9:0] psdu_write_address,
    output logic [7:0] psdu_write_data,
    output logic       finished
);

    logic        active;
    logic [13:0] pending;
    logic [3:0]  pending_count;
    logic [10:0] written;
    logic [13:0] merged;
    logic [3:0]  merged_count;

    assign merged       = pending | (14'(symbol) << pending_count);
    assign merged_count = pending_count + 4'd6;

    // Bits past the last byte are padding and are dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active             <= 1'b0;
            pending            <= '0;
            pending_count      <= '0;
            written            <= '0;
            psdu_write_enable  <= 1'b0;
            psdu_write_address <= '0;
            psdu_write_data    <= '0;
            finished           <= 1'b0;
        end else begin
            psdu_write_enable <= 1'b0;
            finished          <= 1'b0;

            if (abort) begin
                active <= 1'b0;
            end else if (start) begin
                active        <= 1'b1;
                pending       <= '0;
                pending_count <= '0;
                written       <= '0;
            end else if (active && symbol_valid) begin
                if (merged_count >= 4'd8) begin
                    psdu_write_enable  <= 1'b1;
                    psdu_write_address <= written[9:0];
                    psdu_write_data    <= merged[7:0];
                    pending            <= merged >> 8;
                    pending_count      <= merged_count - 4'd8;
                    written            <= written + 1'b1;
                    if (written + 11'd1 == {1'b0, length}) begin
                        active   <= 1'b0;
                        finished <= 1'b1;
                    end
                end else begin
                    pending       <= merged;
                    pending_count <= merged_count;
                end
            end
        end
    end

endmodule
