// ============================================================================
// async_fifo.sv : sixteen-word dual-clock FIFO with Gray pointers
// ============================================================================

module async_fifo #(
    parameter int WIDTH = 32,
    parameter int ADDRESS_BITS = 4,
    parameter bit READ_RESET_CLEARS = 1'b1
) (
    // Write side
    input  logic                  write_clk,
    input  logic                  storage_clk,
    input  logic                  write_rst_n,
    input  logic                  write_enable,
    input  logic [WIDTH-1:0]      write_data,
    output logic                  write_ready,
    output logic [ADDRESS_BITS:0] write_free,
    output logic                  write_clear,

    // Read side
    input  logic                  read_clk,
    input  logic                  read_rst_n,
    input  logic                  read_enable,
    output logic                  read_valid,
    output logic [WIDTH-1:0]      read_data,
    output logic                  read_clear
);

    localparam int DEPTH = 1 << ADDRESS_BITS;
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    logic [WIDTH-1:0]        memory [DEPTH];

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] write_gray_seen;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_gray_seen;
    logic [POINTER_BITS-1:0] read_pointer_seen;
    logic [POINTER_BITS-1:0] write_used;

    logic                    read_side_rst_n;
    logic                    read_side_alive;
    logic                    write_side_alive;
    logic                    write_full;
    logic                    read_empty;
    logic                    push;
    logic                    pop;

    // ------------------------------------------------------------------------
    // Resets of the other side
    // ------------------------------------------------------------------------

    // Each side takes the other side's synchronized reset through two stages
    // and uses it as a synchronous clear, two stages being one fewer than the
    // pointers take.
    //
    // With READ_RESET_CLEARS at 0 the read reset reaches neither side, so the
    // words wait through it. The read side then belongs to the write reset
    // alone and leaves power-up through its clear, which acts while that
    // reset is held. The write side still waits two edges after its own reset.
    if (READ_RESET_CLEARS) begin : g_read_reset
        sync_bit #(
            .STAGES      (2),
            .RESET_VALUE (1'b0)
        ) u_read_reset_sync (
            .clk      (write_clk),
            .rst_n    (write_rst_n),
            .data_in  (read_rst_n),
            .data_out (read_side_alive)
        );

        assign read_side_rst_n = read_rst_n;
    end else begin : g_write_release
        sync_bit #(
            .STAGES      (2),
            .RESET_VALUE (1'b0)
        ) u_write_release (
            .clk      (write_clk),
            .rst_n    (write_rst_n),
            .data_in  (1'b1),
            .data_out (read_side_alive)
        );

        assign read_side_rst_n = 1'b1;
    end

    sync_bit #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_write_reset_sync (
        .clk      (read_clk),
        .rst_n    (read_side_rst_n),
        .data_in  (write_rst_n),
        .data_out (write_side_alive)
    );

    assign write_clear = ~read_side_alive;
    assign read_clear  = ~write_side_alive;

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < POINTER_BITS; b++) begin : g_pointer_sync
        sync_bit #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_read_gray_sync (
            .clk      (write_clk),
            .rst_n    (write_rst_n),
            .data_in  (read_gray[b]),
            .data_out (read_gray_seen[b])
        );

        sync_bit #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_write_gray_sync (
            .clk      (read_clk),
            .rst_n    (read_side_rst_n),
            .data_in  (write_gray[b]),
            .data_out (write_gray_seen[b])
        );
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    always_comb begin
        read_pointer_seen[POINTER_BITS-1] = read_gray_seen[POINTER_BITS-1];
        for (int b = POINTER_BITS - 2; b >= 0; b--) begin
            read_pointer_seen[b] = read_pointer_seen[b+1] ^ read_gray_seen[b];
        end
    end

    assign write_used  = write_pointer - read_pointer_seen;
    assign write_full  = write_used[ADDRESS_BITS];
    assign write_ready = ~write_clear & ~write_full;
    assign write_free  = write_clear ? '0 : POINTER_BITS'(DEPTH) - write_used;
    assign push        = write_enable & write_ready;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_clear) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (push) begin
            write_pointer <= write_pointer + 1'b1;
            write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
        end
    end

    // Storage is qualified by the pointers and needs no reset. Its clock may
    // be a gated copy of the write clock that runs whenever a word is pushed.
    always_ff @(posedge storage_clk) begin
        if (push) begin
            memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The read pointer is held in Gray code alone. A pop that the reset of
    // the reading logic cuts at its assertion then changes one flop, which
    // settles to the old pointer or the next, never to a mix of the two.
    always_comb begin
        read_pointer[POINTER_BITS-1] = read_gray[POINTER_BITS-1];
        for (int b = POINTER_BITS - 2; b >= 0; b--) begin
            read_pointer[b] = read_pointer[b+1] ^ read_gray[b];
        end
    end

    assign read_pointer_next = read_pointer + 1'b1;
    assign read_empty        = (read_gray == write_gray_seen);
    assign read_valid        = ~read_clear & ~read_empty;
    assign read_data         = memory[read_pointer[ADDRESS_BITS-1:0]];
    assign pop               = read_enable & read_valid;

    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
        if (!read_side_rst_n) begin
            read_gray <= '0;
        end else if (read_clear) begin
            read_gray <= '0;
        end else if (pop) begin
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

endmodule
