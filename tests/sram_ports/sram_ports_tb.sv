// ============================================================================
// sram_ports_tb.sv : SRAM port clock gates of both wrappers
// ============================================================================

`timescale 1ns / 1ps

module sram_ports_tb;

    localparam int  MINIMUM_READS  = 300;
    localparam int  MINIMUM_RESETS = 25;
    localparam real WATCHDOG_NS    = 200000.0;

    bit bank_done;
    bit psdu_done;
    int bank_faults;
    int psdu_faults;
    int bank_reads;
    int psdu_reads;
    int bank_resets;
    int psdu_resets;

    sram_port_harness #(.PSDU(1'b0)) u_bank (
        .done           (bank_done),
        .faults         (bank_faults),
        .reads_checked  (bank_reads),
        .resets_checked (bank_resets)
    );

    sram_port_harness #(.PSDU(1'b1)) u_psdu (
        .done           (psdu_done),
        .faults         (psdu_faults),
        .reads_checked  (psdu_reads),
        .resets_checked (psdu_resets)
    );

    initial begin
        wait (bank_done && psdu_done);

        if (bank_reads < MINIMUM_READS || psdu_reads < MINIMUM_READS) begin
            $fatal(1, "SRAM PORT CHECK FAIL: only %0d and %0d reads checked", bank_reads, psdu_reads);
        end
        if (bank_resets < MINIMUM_RESETS || psdu_resets < MINIMUM_RESETS) begin
            $fatal(1, "SRAM PORT CHECK FAIL: only %0d and %0d resets checked", bank_resets, psdu_resets);
        end
        if (bank_faults + psdu_faults > 0) begin
            $fatal(1, "SRAM PORT CHECK FAIL: %0d faults on the bank, %0d on the PSDU buffer",
                   bank_faults, psdu_faults);
        end

        $display("SRAM PORT CHECK PASS: %0d and %0d reads, %0d and %0d resets, no fault",
                 bank_reads, psdu_reads, bank_resets, psdu_resets);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $fatal(1, "SRAM PORT CHECK FAIL: no end after %0.0f ns", WATCHDOG_NS);
    end

endmodule
