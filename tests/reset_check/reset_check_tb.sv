// ============================================================================
// reset_check_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_check_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_PERIOD = 10.016;
    localparam real ADC_PHASE   = 2.5;
    localparam real MAC_PERIOD  = 26.041;
    localparam real MAC_HIGH    = 13.020;
    localparam real DRIVE_DELAY = 1.0;

    // Six clk_mac cycles cover the four clk_mac cycles of rst_core_n and
    // rst_mac_n and the four clk_adc cycles of rst_adc_n with margin.
    localparam int POWER_UP_CYCLES = 4;
    localparam int RESET_CYCLES    = 6;
    localparam int SETTLE_CYCLES   = 20;
    localparam int CHECK_CYCLES    = 300;
    localparam int READY_TIMEOUT   = 100;
    localparam int REPLY_TIMEOUT   = 200;
    localparam int TAIL_CYCLES     = 20;
    localparam int SHOWN_FAILURES  = 10;
    localparam int RANDOM_SEED     = 7;
    localparam real WATCHDOG_NS    = 50000.0;

    localparam logic [31:0] READ_CONTROL   = 32'h0200_0000;
    localparam logic [31:0] DATA_HEADER    = 32'h8300_0000;
    localparam logic [31:0] CONTROL_RESET  = 32'h0000_0003;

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
    logic        host_out_ready = 1'b1;
    logic        test_mode      = 1'b0;
    logic        scan_en        = 1'b0;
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
    // Results
    // ========================================================================

    bit          checking      = 1'b0;
    bit          unknown_start = 1'b0;
    bit          read_sent     = 1'b0;
    int          failures      = 0;
    int          mac_checks    = 0;
    int          core_checks   = 0;
    logic [32:0] received [$];

    task automatic flag(input string name, input logic unknown, input string value);
        if (unknown) begin
            failures++;
            if (failures <= SHOWN_FAILURES) begin
                $error("%s unknown at %0.3f ns: %s", name, $realtime, value);
            end
        end
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        #(ADC_PHASE);
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_adc = ~clk_adc;
        end
    end

    initial begin
        forever begin
            #(MAC_PERIOD - MAC_HIGH);
            clk_mac = 1'b1;
            #(MAC_HIGH);
            clk_mac = 1'b0;
        end
    end

    // ========================================================================
    // ADC samples
    // ========================================================================

    initial begin
        void'($urandom(RANDOM_SEED));
        adc_i = 60'({$urandom(), $urandom()});
        adc_q = 60'({$urandom(), $urandom()});
    end

    always @(posedge clk_adc) begin
        #(DRIVE_DELAY);
        adc_i = 60'({$urandom(), $urandom()});
        adc_q = 60'({$urandom(), $urandom()});
    end

    // ========================================================================
    // Output checks
    // ========================================================================

    // Outputs are sampled on the falling edge, half a cycle clear of the
    // rising edge that changes them.
    always @(negedge clk_mac) begin
        if (checking) begin
            flag("host_in_ready", $isunknown(host_in_ready), $sformatf("%b", host_in_ready));
            flag("host_out_valid", $isunknown(host_out_valid), $sformatf("%b", host_out_valid));
            flag("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
            if (host_out_valid === 1'b1) begin
                flag("host_out_last", $isunknown(host_out_last), $sformatf("%b", host_out_last));
                flag("host_out_data", $isunknown(host_out_data), $sformatf("%h", host_out_data));
            end
            mac_checks++;
        end
    end

    always @(negedge clk_core) begin
        if (checking) begin
            flag("agc_gain", $isunknown(agc_gain), $sformatf("%b", agc_gain));
            core_checks++;
        end
    end

    // Words received
    always @(negedge clk_mac) begin
        if (checking && host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
            if (!read_sent) begin
                failures++;
                $error("word %h sent before any request at %0.3f ns", host_out_data, $realtime);
            end
            received.push_back({host_out_last, host_out_data});
        end
    end

    // ========================================================================
    // Host word
    // ========================================================================

    task automatic send_word(input logic [31:0] data, input logic last);
        int waited;

        @(posedge clk_mac);
        #(DRIVE_DELAY);
        host_in_valid = 1'b1;
        host_in_data  = data;
        host_in_last  = last;

        // The word moves on the rising edge after a falling edge with ready 1
        waited = 0;
        @(negedge clk_mac);
        while (host_in_ready !== 1'b1) begin
            waited++;
            if (waited > READY_TIMEOUT) begin
                $fatal(1, "RESET CHECK FAIL: host_in_ready stayed low for %0d cycles", READY_TIMEOUT);
            end
            @(negedge clk_mac);
        end
        @(posedge clk_mac);
        #(DRIVE_DELAY);
        host_in_valid = 1'b0;
        host_in_data  = '0;
        host_in_last  = 1'b0;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int waited;

        // Power-up with every register unknown and the resets released
        repeat (POWER_UP_CYCLES) @(posedge clk_mac);
        unknown_start = $isunknown({host_in_ready, host_out_valid, agc_gain});
        $display("outputs before reset: host_in_ready %b, host_out_valid %b, agc_gain %b",
                 host_in_ready, host_out_valid, agc_gain);

        // Resets
        #(DRIVE_DELAY);
        rst_core_n = 1'b0;
        rst_adc_n  = 1'b0;
        rst_mac_n  = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_mac);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        rst_adc_n  = 1'b1;
        rst_mac_n  = 1'b1;

        // Synchronizers
        repeat (SETTLE_CYCLES) @(posedge clk_mac);
        checking = 1'b1;

        // Idle outputs
        repeat (CHECK_CYCLES) @(posedge clk_mac);

        // Read of CONTROL
        read_sent = 1'b1;
        send_word(READ_CONTROL, 1'b1);
        waited = 0;
        while (received.size() < 2 && waited < REPLY_TIMEOUT) begin
            @(posedge clk_mac);
            waited++;
        end
        repeat (TAIL_CYCLES) @(posedge clk_mac);
        checking = 1'b0;

        // Reply
        if (received.size() != 2) begin
            failures++;
            $error("read of CONTROL gave %0d words, 2 expected", received.size());
        end else begin
            if ($isunknown(received[0]) || $isunknown(received[1])) begin
                failures++;
                $error("read reply has unknown bits: %h %h", received[0], received[1]);
            end
            if (received[0] !== {1'b0, DATA_HEADER}) begin
                failures++;
                $error("read reply header %h, %h expected", received[0], {1'b0, DATA_HEADER});
            end
            if (received[1] !== {1'b1, CONTROL_RESET}) begin
                failures++;
                $error("read reply data %h, %h expected", received[1], {1'b1, CONTROL_RESET});
            end
        end

        // A run that did not start unknown, or checked nothing, has not passed
        if (!unknown_start) begin
            failures++;
            $error("no output was unknown before reset, so the registers did not start unknown");
        end
        if (mac_checks < CHECK_CYCLES || core_checks < CHECK_CYCLES) begin
            failures++;
            $error("only %0d clk_mac and %0d clk_core samples checked", mac_checks, core_checks);
        end

        if (failures != 0) begin
            $fatal(1, "RESET CHECK FAIL: %0d faults in %0d clk_mac and %0d clk_core samples",
                   failures, mac_checks, core_checks);
        end
        $display("RESET CHECK PASS: %0d clk_mac and %0d clk_core samples, no unknown output, CONTROL read %h",
                 mac_checks, core_checks, received[1][31:0]);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $fatal(1, "RESET CHECK FAIL: no end after %0.0f ns", WATCHDOG_NS);
    end

endmodule
