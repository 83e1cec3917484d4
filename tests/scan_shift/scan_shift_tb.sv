// ============================================================================
// scan_shift_tb.sv : four-state shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    import scan_chain_params::*;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real SCAN_PERIOD = 40.0;
    localparam real DRIVE_DELAY = 10.0;
    localparam real SAMPLE_LEAD = 5.0;

    localparam int EXTRA_CYCLES   = 100;
    localparam int SHOWN_FAILURES = 3;

    localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

    function automatic int longest_latency();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = LATENCY[chain] > longest ? LATENCY[chain] : longest;
        end
        return longest;
    endfunction

    localparam int SHIFT_CYCLES = longest_latency() + EXTRA_CYCLES;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic        clk_adc        = 1'b0;
    logic        rst_adc_n      = 1'b1;
    logic [59:0] adc_i          = '0;
    logic [59:0] adc_q          = '0;
    logic [5:0]  agc_gain;
    logic        clk_core       = 1'b0;
    logic        rst_core_n     = 1'b1;
    logic        clk_mac        = 1'b0;
    logic        rst_mac_n      = 1'b1;
    logic        host_in_valid  = 1'b0;
    logic [31:0] host_in_data   = '0;
    logic        host_in_last   = 1'b0;
    logic        host_in_ready;
    logic        host_out_valid;
    logic [31:0] host_out_data;
    logic        host_out_last;
    logic        host_out_ready = 1'b0;
    logic        test_mode      = 1'b1;
    logic        scan_en        = 1'b1;
    logic        clk_scan       = 1'b0;
    logic [15:0] scan_in        = '0;
    logic [15:0] scan_out;

    danburite_rxb dut (
        .clk_adc        (clk_adc),
        .rst_adc_n      (rst_adc_n),
        .adc_i          (adc_i),
        .adc_q          (adc_q),
        .agc_gain       (agc_gain),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_mac        (clk_mac),
        .rst_mac_n      (rst_mac_n),
        .host_in_valid  (host_in_valid),
        .host_in_data   (host_in_data),
        .host_in_last   (host_in_last),
        .host_in_ready  (host_in_ready),
        .host_out_valid (host_out_valid),
        .host_out_data  (host_out_data),
        .host_out_last  (host_out_last),
        .host_out_ready (host_out_ready),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk_scan       (clk_scan),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Scan clock
    // ========================================================================

    initial begin
        forever begin
            #(SCAN_PERIOD / 2.0);
            clk_scan = ~clk_scan;
        end
    end

    // ========================================================================
    // Patterns
    // ========================================================================

    logic [31:0] lfsr [CHAINS];
    bit          sent [CHAINS][$];
    logic        seen [CHAINS][$];
    int          compared   [CHAINS];
    int          mismatched [CHAINS];
    int          unknown    [CHAINS];

    // Each chain runs its own 32-bit sequence from a seed of its own, so a
    // chain that reached another chain's scan_out would not match
    function automatic bit next_bit(int chain);
        bit out = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? LFSR_TAPS : 32'h0);
        return out;
    endfunction

    task automatic drive();
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit value = next_bit(chain);
            sent[chain].push_back(value);
            scan_in[chain] = value;
        end
    endtask

    // The bit captured at edge k is due on scan_out before edge k + LATENCY.
    // LATENCY equals the chain length, except that a run of falling-edge
    // flops behind the first flop is entered and left on half cycles, which
    // takes one cycle off the clk_adc chain.
    task automatic check(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic value = scan_out[chain] ^ INVERTED[chain];
            int   index = cycle - LATENCY[chain];
            seen[chain].push_back(value);
            if (index < 0) begin
                continue;
            end
            compared[chain]++;
            if ($isunknown(value)) begin
                unknown[chain]++;
                if (unknown[chain] + mismatched[chain] <= SHOWN_FAILURES) begin
                    $display("chain %0d: scan_out unknown before edge %0d", chain, cycle);
                end
            end else if (value !== sent[chain][index]) begin
                mismatched[chain]++;
                if (unknown[chain] + mismatched[chain] <= SHOWN_FAILURES) begin
                    $display("chain %0d: scan_out %b before edge %0d, shifted in %b at edge %0d",
                             chain, value, cycle, sent[chain][index], index);
                end
            end
        end
    endtask

    // Delays at which the last samples of a chain match what went in
    function automatic string matching_latencies(int chain);
        string found = "";
        for (int delay = 1; delay <= SHIFT_CYCLES - EXTRA_CYCLES; delay++) begin
            bit match = 1'b1;
            for (int cycle = SHIFT_CYCLES - EXTRA_CYCLES + 1; cycle <= SHIFT_CYCLES && match; cycle++) begin
                match = seen[chain][cycle - 1] === logic'(sent[chain][cycle - delay]);
            end
            if (match) begin
                found = {found, $sformatf(" %0d", delay)};
            end
        end
        return found == "" ? " none" : found;
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================

    initial begin
        int failed;
        int bits;

        failed = 0;
        bits   = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h6A09_E667 ^ (32'(chain + 1) * 32'h9E37_79B9);
        end
        drive();

        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            @(posedge clk_scan);
            #(DRIVE_DELAY);
            drive();
            #(SCAN_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
            check(cycle + 1);
        end

        $display("%5s  %8s  %6s  %7s  %8s  %10s  %7s", "chain", "domain", "length", "latency",
                 "compared", "mismatched", "unknown");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %8s  %6d  %7d  %8d  %10d  %7d", chain, DOMAIN[chain], LENGTH[chain],
                     LATENCY[chain], compared[chain], mismatched[chain], unknown[chain]);
            bits += compared[chain];
            if (compared[chain] < EXTRA_CYCLES || mismatched[chain] != 0 || unknown[chain] != 0) begin
                failed++;
                $error("chain %0d fails: %0d of %0d bits wrong, %0d unknown, output matches at latency%s",
                       chain, mismatched[chain], compared[chain], unknown[chain], matching_latencies(chain));
            end
        end

        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d bits compared", CHAINS, SHIFT_CYCLES, bits);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

    initial begin
        #(SCAN_PERIOD * (SHIFT_CYCLES + 10));
        $fatal(1, "scan shift did not finish");
    end

endmodule
