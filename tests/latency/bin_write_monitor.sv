// ============================================================================
// bin_write_monitor.sv : first bank 0 write at address 0
// ============================================================================

`timescale 1ns / 1ps

// The bank write port is not a port of the design, so this monitor is bound
// into it, and only the latency run's file list carries it. It samples the
// SRAM wrapper's write request at the clk_core edge that the macro's input
// register takes it on, and hands the time of the first one after the
// testbench sets bin_watch back to the testbench.
module bin_write_monitor (
    input logic       clk,
    input logic       write_enable,
    input logic [7:0] write_address
);

    always @(posedge clk) begin
        if (danburite_rxb_tb.bin_watch && write_enable === 1'b1 && write_address === 8'd0) begin
            if (danburite_rxb_tb.bin_writes == 0) begin
                danburite_rxb_tb.bin_write_time = $realtime;
            end
            danburite_rxb_tb.bin_writes = danburite_rxb_tb.bin_writes + 1;
        end
    end

endmodule

bind danburite_rxb bin_write_monitor u_bin_write_monitor (
    .clk           (core_clk),
    .write_enable  (bank_sram_write_enable[0]),
    .write_address (bank_sram_write_address[7:0])
);
