// ============================================================================
// host_mac_side.sv : host stream ports on the MAC clock
// ============================================================================

module host_mac_side (
    input  logic        clk,
    input  logic        rst_n,

    // Host streams
    input  logic        host_in_valid,
    input  logic [31:0] host_in_data,
    input  logic        host_in_last,
    output logic        host_in_ready,
    output logic        host_out_valid,
    output logic [31:0] host_out_data,
    output logic        host_out_last,
    input  logic        host_out_ready,

    // Inbound FIFO write side
    output logic        inbound_write_enable,
    output logic [33:0] inbound_write_data,
    input  logic        inbound_write_ready,

    // Outbound FIFO read side
    output logic        outbound_read_enable,
    input  logic        outbound_read_valid,
    input  logic [32:0] outbound_read_data,
    input  logic        outbound_core_reset
);

    localparam logic [31:0] CUT_WORD = 32'hEE0A_0001;

    logic inbound_accept;
    logic packet_open;
    logic output_free;
    logic load_cut_word;
    logic load_word;
    logic output_open;
    logic cut_pending;

    // ------------------------------------------------------------------------
    // Inbound words
    // ------------------------------------------------------------------------

    assign host_in_ready        = inbound_write_ready;
    assign inbound_accept       = host_in_valid & inbound_write_ready;
    assign inbound_write_enable = inbound_accept;

    // Bit 33 marks the first word of a packet. After a core reset the parser
    // drops words up to the next such word, which ends any packet that the
    // reset cut.
    assign inbound_write_data = {~packet_open, host_in_last, host_in_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
        end else if (inbound_accept) begin
            packet_open <= ~host_in_last;
        end
    end

    // ------------------------------------------------------------------------
    // Outbound words
    // ------------------------------------------------------------------------

    assign output_free          = ~host_out_valid | host_out_ready;
    assign load_cut_word        = output_free & cut_pending;
    assign load_word            = output_free & ~cut_pending & outbound_read_valid;
    assign outbound_read_enable = load_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_out_valid <= 1'b0;
            host_out_data  <= '0;
            host_out_last  <= 1'b0;
        end else if (load_cut_word) begin
            host_out_valid <= 1'b1;
            host_out_data  <= CUT_WORD;
            host_out_last  <= 1'b1;
        end else if (load_word) begin
            host_out_valid <= 1'b1;
            host_out_data  <= outbound_read_data[31:0];
            host_out_last  <= outbound_read_data[32];
        end else if (output_free) begin
            host_out_valid <= 1'b0;
        end
    end

    // A packet taken in part when the core side went into reset can never be
    // completed, so it is closed with the cut word once the held word has
    // moved.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_open <= 1'b0;
            cut_pending <= 1'b0;
        end else if (load_cut_word) begin
            output_open <= 1'b0;
            cut_pending <= 1'b0;
        end else if (load_word) begin
            output_open <= ~outbound_read_data[32];
        end else if (outbound_core_reset && output_open) begin
            cut_pending <= 1'b1;
        end
    end

endmodule
