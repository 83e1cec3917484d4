// ============================================================================
// psdu_sram.sv : 1024x8 PSDU buffer, write port 0 and read port 1
// ============================================================================

module psdu_sram (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic       write_enable,
    input  logic [9:0] write_address,
    input  logic [7:0] write_data,
    input  logic       read_enable,
    input  logic [9:0] read_address,
    output logic [7:0] read_data
);

    logic [7:0] port0_data;

    // ========================================================================
    // Port clock gates
    // ========================================================================

    // Each port is clocked only in the cycles in which it is selected, and
    // in the cycle after, and through reset. The macro registers its select
    // on the rising edge and holds a selected row's wordline while the clock
    // is low, so each port needs that trailing edge to deselect before its
    // clock stops.
    logic write_clk;
    logic read_clk;
    logic write_last;
    logic read_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_last <= 1'b1;
            read_last  <= 1'b1;
        end else begin
            write_last <= write_enable;
            read_last  <= read_enable;
        end
    end

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_enable | write_last),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_enable | read_last),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    // Port 0 is used only for writes, port 1 only for reads
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
        .clk0   (write_clk),
        .csb0   (~write_enable),
        .web0   (~write_enable),
        .wmask0 (1'b1),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (port0_data),
        .clk1   (read_clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
