// ============================================================================
// sram_port_harness.sv : one SRAM wrapper under bursts, gaps and resets
// ============================================================================

`timescale 1ns / 1ps

module sram_port_harness #(
    parameter bit PSDU = 1'b0
) (
    output bit done,
    output int faults,
    output int reads_checked,
    output int resets_checked
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam string NAME         = PSDU ? "psdu" : "bank";
    localparam int    ADDRESS_BITS = PSDU ? 10 : 8;
    localparam int    DATA_BITS    = PSDU ? 8 : 32;
    localparam int    COLUMN_BITS  = PSDU ? 3 : 1;
    localparam int    WORDS        = 1 << ADDRESS_BITS;

    localparam real PERIOD       = 10.0;
    localparam real PROBE_DELAY  = 1.0;
    localparam int  WRITE_LAG    = 5;
    localparam int  SHOWN_FAULTS = 4;

    // Burst lengths and the idle cycles after each
    localparam int BURSTS           = 8;
    localparam int BURST_LENGTH [8] = '{1, 2, 3, 4, 7, 16, 5, 32};
    localparam int BURST_GAP    [8] = '{0, 1, 2, 3, 10, 0, 4, 1};
    localparam int FILLED           = burst_total();

    // Reset assertion: cycle of a 12-cycle burst (cycle 12 follows it) and
    // phase after the rising edge in ns
    localparam int  RESET_CYCLES    = 4;
    localparam int  RESET_CYCLE [4] = '{0, 5, 11, 12};
    localparam int  RESET_PHASES    = 6;
    localparam real RESET_PHASE [6] = '{0.5, 2.0, 4.5, 5.5, 7.0, 9.5};

    // Fault kinds
    localparam int HELD_ROW      = 0;
    localparam int SHARED_ROW    = 1;
    localparam int READ_BACK     = 2;
    localparam int RESET_SELECT  = 3;
    localparam int CLOCK_UNKNOWN = 4;

    function automatic int burst_total();
        int total = 0;
        for (int burst = 0; burst < BURSTS; burst++) total += BURST_LENGTH[burst];
        return total;
    endfunction

    // ========================================================================
    // Wrapper
    // ========================================================================

    logic                    clk           = 1'b0;
    logic                    rst_n         = 1'b0;
    logic                    core_rst_n;
    logic                    read_request  = 1'b0;
    logic                    write_request = 1'b0;
    logic [ADDRESS_BITS-1:0] read_address  = '0;
    logic [ADDRESS_BITS-1:0] write_address = '0;
    logic [DATA_BITS-1:0]    write_data    = '0;
    logic [DATA_BITS-1:0]    read_data;
    logic                    read_enable;
    logic                    write_enable;

    always #(PERIOD / 2.0) clk = ~clk;

    reset_sync u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    // The enables come from registers that the core reset clears, so an
    // assertion drops them at once, at any phase of the clock.
    assign read_enable  = read_request & core_rst_n;
    assign write_enable = write_request & core_rst_n;

    // Macro state
    logic                    select0;
    logic                    write0;
    logic [ADDRESS_BITS-1:0] address0;
    logic                    select1;
    logic [ADDRESS_BITS-1:0] address1;
    logic                    clk0;
    logic                    clk1;

    if (PSDU) begin : g_psdu
        psdu_sram u_wrapper (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .test_enable   (1'b0),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data)
        );
        assign select0  = u_wrapper.u_sram.select0;
        assign write0   = u_wrapper.u_sram.write0;
        assign address0 = u_wrapper.u_sram.address0;
        assign select1  = u_wrapper.u_sram.select1;
        assign address1 = u_wrapper.u_sram.address1;
        assign clk0     = u_wrapper.u_sram.clk0;
        assign clk1     = u_wrapper.u_sram.clk1;
    end else begin : g_bank
        bank_sram u_wrapper (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .test_enable   (1'b0),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data)
        );
        assign select0  = u_wrapper.u_sram.select0;
        assign write0   = u_wrapper.u_sram.write0;
        assign address0 = u_wrapper.u_sram.address0;
        assign select1  = u_wrapper.u_sram.select1;
        assign address1 = u_wrapper.u_sram.address1;
        assign clk0     = u_wrapper.u_sram.clk0;
        assign clk1     = u_wrapper.u_sram.clk1;
    end

    // The macro's control logic enables a port's wordline while its clock is
    // low and its select, taken at the rising edge, is set (wl_en = !clk & cs).
    // A port whose clock stops low therefore keeps its last row open.
    wire wordline0 = !clk0 && select0;
    wire wordline1 = !clk1 && select1;

    // ========================================================================
    // Faults
    // ========================================================================

    int fault_count [5];

    task automatic fault(input int kind, input string message);
        faults++;
        fault_count[kind]++;
        if (fault_count[kind] <= SHOWN_FAULTS) begin
            $error("%s: %s at %0.1f ns", NAME, message, $realtime);
        end
    endtask

    function automatic int row(input logic [ADDRESS_BITS-1:0] address);
        return int'(address >> COLUMN_BITS);
    endfunction

    // ========================================================================
    // Reference contents and read check
    // ========================================================================

    // Every reader samples read data at the rising edge after its read
    logic [DATA_BITS-1:0]    contents [WORDS];
    bit                      checking       = 1'b0;
    logic                    read_selected  = 1'b0;
    logic                    write_selected = 1'b0;
    bit                      read_pending   = 1'b0;
    logic [ADDRESS_BITS-1:0] pending_address;
    logic [DATA_BITS-1:0]    pending_data;

    always @(posedge clk) begin
        if (read_pending && core_rst_n === 1'b1) begin
            reads_checked++;
            if (read_data !== pending_data) begin
                fault(READ_BACK, $sformatf("read of address %0d gave %h, expected %h",
                                           pending_address, read_data, pending_data));
            end
        end

        read_selected  = read_enable;
        write_selected = write_enable;
        read_pending   = read_enable === 1'b1;
        if (read_pending) begin
            pending_address = read_address;
            pending_data    = contents[read_address];
            if ($isunknown(pending_data)) begin
                $fatal(1, "SRAM PORT CHECK FAIL: %s: the stimulus reads address %0d before writing it", NAME, read_address);
            end
        end
        if (write_enable === 1'b1) begin
            contents[write_address] = write_data;
        end
    end

    // ========================================================================
    // Wordline and clock checks
    // ========================================================================

    // In the low phase a wordline may be on only for a port selected at
    // that cycle's rising edge
    always @(negedge clk) begin
        #(PROBE_DELAY);
        if (checking) begin
            if (write_selected !== 1'b1 && wordline0 !== 1'b0) begin
                fault(HELD_ROW, $sformatf("port 0 row %0d held open with the port deselected", row(address0)));
            end
            if (read_selected !== 1'b1 && wordline1 !== 1'b0) begin
                fault(HELD_ROW, $sformatf("port 1 row %0d held open with the port deselected", row(address1)));
            end
            if (write_selected === 1'b1 && select0 === 1'b1 && write0 === 1'b1
                && read_selected !== 1'b1 && wordline1 === 1'b1 && row(address0) == row(address1)) begin
                fault(SHARED_ROW, $sformatf("port 0 write to address %0d lands in row %0d held open by port 1",
                                            address0, row(address1)));
            end
        end
    end

    always @(clk0 or clk1) begin
        if (checking && $isunknown({clk0, clk1})) begin
            fault(CLOCK_UNKNOWN, $sformatf("port clock unknown (clk0 %b, clk1 %b)", clk0, clk1));
        end
    end

    // Both ports must leave every reset deselected
    always @(posedge core_rst_n) begin
        #(PROBE_DELAY);
        checking = 1'b1;
        resets_checked++;
        if (select0 !== 1'b0 || select1 !== 1'b0) begin
            fault(RESET_SELECT, $sformatf("macro selected after reset (select0 %b, select1 %b)", select0, select1));
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    function automatic logic [DATA_BITS-1:0] word(input int address, input int pass);
        return DATA_BITS'((32'(address) * 32'h9E37_79B9) ^ (32'(pass) * 32'h85EB_CA6B));
    endfunction

    // Requests for the next rising edge, set after the falling edge
    task automatic drive(input logic read, input int read_at, input logic write, input int write_at,
                         input logic [DATA_BITS-1:0] data);
        @(negedge clk);
        read_request  = read;
        read_address  = ADDRESS_BITS'(read_at);
        write_request = write;
        write_address = ADDRESS_BITS'(write_at);
        write_data    = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) drive(1'b0, 0, 1'b0, 0, '0);
    endtask

    // Writes of every filled address in bursts, then reads in the same bursts
    task automatic fill_and_read;
        int address;

        address = 0;
        for (int burst = 0; burst < BURSTS; burst++) begin
            for (int step = 0; step < BURST_LENGTH[burst]; step++) begin
                drive(1'b0, 0, 1'b1, address, word(address, 1));
                address++;
            end
            idle(BURST_GAP[burst]);
        end

        address = 0;
        for (int burst = 0; burst < BURSTS; burst++) begin
            for (int step = 0; step < BURST_LENGTH[burst]; step++) begin
                drive(1'b1, address, 1'b0, 0, '0);
                address++;
            end
            idle(BURST_GAP[burst]);
        end
    endtask

    // Reads and writes in the same bursts, on rows apart
    task automatic read_while_writing;
        int address;

        address = 0;
        for (int burst = 0; burst < BURSTS; burst++) begin
            for (int step = 0; step < BURST_LENGTH[burst]; step++) begin
                drive(1'b1, address, 1'b1, 128 + address, word(128 + address, 2));
                address++;
            end
            idle(BURST_GAP[burst]);
        end
    endtask

    // Accumulator pattern: each word read is written back WRITE_LAG cycles
    // later, so the last writes of a burst fall into the row read last
    task automatic read_modify_write(input int first, input int count, input int pass);
        for (int step = 0; step < count + WRITE_LAG; step++) begin
            drive(step < count, first + step, step >= WRITE_LAG, first + step - WRITE_LAG,
                  word(first + step - WRITE_LAG, pass));
        end
        idle(40);
    endtask

    task automatic read_burst(input int first, input int count);
        for (int step = 0; step < count; step++) begin
            drive(1'b1, first + step, 1'b0, 0, '0);
        end
        idle(3);
    endtask

    // One to three writes to one address, idle cycles, then its read
    task automatic write_then_read(input int address, input int writes, input int gap);
        for (int index = 0; index < writes; index++) begin
            drive(1'b0, 0, 1'b1, address, word(address, 10 + index));
        end
        idle(gap);
        drive(1'b1, address, 1'b0, 0, '0);
        idle(4);
    endtask

    // Reset asserted at a phase of one cycle of a burst of reads and writes,
    // or of the cycle after it, and released three cycles later at the same
    // phase
    task automatic reset_in_burst(input int cycle, input real phase, input int fresh);
        fork
            begin
                for (int step = 0; step < 12; step++) begin
                    drive(1'b1, step, 1'b1, 192 + step, word(192 + step, 20 + fresh));
                end
                idle(1);
            end
            begin
                repeat (cycle + 2) @(posedge clk);
                #(phase);
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #(phase);
                rst_n = 1'b1;
            end
        join
        idle(1);
        wait (core_rst_n === 1'b1);
        write_then_read(224 + fresh, 1, 0);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        // Power-up with reset held
        repeat (4) @(posedge clk);
        #(PROBE_DELAY);
        rst_n = 1'b1;
        wait (core_rst_n === 1'b1);
        idle(2);

        fill_and_read();
        read_while_writing();
        read_burst(128, FILLED);

        read_modify_write(0, 16, 3);
        read_modify_write(20, 16, 3);
        read_modify_write(41, 16, 3);
        read_burst(0, FILLED);

        for (int writes = 1; writes <= 3; writes++) begin
            for (int gap = 0; gap <= 3; gap++) begin
                write_then_read(160 + 4 * (writes - 1) + gap, writes, gap);
            end
        end

        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            for (int phase = 0; phase < RESET_PHASES; phase++) begin
                reset_in_burst(RESET_CYCLE[cycle], RESET_PHASE[phase], RESET_PHASES * cycle + phase);
            end
        end
        idle(4);

        $display("%s: %0d reads checked, %0d resets, %0d faults (held row %0d, write into held row %0d, read %0d, reset %0d, clock %0d)",
                 NAME, reads_checked, resets_checked, faults, fault_count[HELD_ROW], fault_count[SHARED_ROW],
                 fault_count[READ_BACK], fault_count[RESET_SELECT], fault_count[CLOCK_UNKNOWN]);
        done = 1'b1;
    end

endmodule
