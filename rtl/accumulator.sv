// ============================================================================
// accumulator.sv : preamble symbol sums in the ten banks
// ============================================================================

module accumulator (
    input  logic         clk,
    input  logic         rst_n,

    // Sample stream
    input  logic         sample_valid,
    input  logic [31:0]  sample_word,
    input  logic [59:0]  sample_i,
    input  logic [59:0]  sample_q,

    // Sequencer
    input  logic [31:0]  rx_word0,
    input  logic         accumulate_start,
    input  logic [10:0]  accumulate_symbol,
    input  logic [10:0]  accumulate_count,
    input  logic         accumulate_restart,
    input  logic         reception_stop,
    output logic         accumulate_done,
    output logic [11:0]  accumulate_last_symbol,
    output logic [10:0]  accumulate_taken,
    input  logic [1:0]   port1_owner,
    input  logic         port0_owner,

    // Port 1 requesters
    input  logic         correlator_read_enable,
    input  logic [7:0]   correlator_read_address,
    input  logic         edge_read_enable,
    input  logic [7:0]   edge_read_address,
    input  logic         host_read_enable,
    input  logic [7:0]   host_read_address,
    output logic [319:0] bank_read_data,

    // Port 0 from the correlator
    input  logic [9:0]   bank_write_enable,
    input  logic [79:0]  bank_write_address,
    input  logic [319:0] bank_write_data,

    // Bank SRAM pins
    output logic [9:0]   bank_sram_write_enable,
    output logic [79:0]  bank_sram_write_address,
    output logic [319:0] bank_sram_write_data,
    output logic [9:0]   bank_sram_read_enable,
    output logic [79:0]  bank_sram_read_address,
    input  logic [319:0] bank_sram_read_data
);

    localparam int LEAD = 3;
    localparam int WRITE_DELAY = 4;

    // ========================================================================
    // Start word
    // ========================================================================

    // Symbol s0 starts in word W0 + 101 s0 + floor(3 s0 / 5), at lane
    // 6 s0 mod 10. The divide by 5 is (3 s0 x 13108) >> 16, exact up to
    // s0 = 2047, split over two stages.
    logic [4:0]  start_stage;
    logic [10:0] start_symbol;
    logic [10:0] start_count;
    logic [12:0] triple;
    logic [17:0] hundred_one;
    logic [26:0] partial_high;
    logic [26:0] partial_low;
    logic [17:0] offset_base;
    logic [12:0] triple_late;
    logic [10:0] quotient;
    logic [17:0] word_offset;
    logic [3:0]  first_lane;
    logic [31:0] lead_word;
    logic        waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_stage <= '0;
            waiting     <= 1'b0;
        end else if (reception_stop) begin
            start_stage <= '0;
            waiting     <= 1'b0;
        end else begin
            start_stage <= {start_stage[3:0], accumulate_start};
            if (accumulate_start) begin
                waiting <= 1'b0;
            end else if (start_stage[4]) begin
                waiting <= 1'b1;
            end else if (waiting && sample_valid && (sample_word == lead_word)) begin
                waiting <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate_start) begin
            start_symbol <= accumulate_symbol;
            if (accumulate_count == 11'd0) begin
                start_count <= 11'd1;
            end else if (accumulate_count > 11'd1024) begin
                start_count <= 11'd1024;
            end else begin
                start_count <= accumulate_count;
            end
        end
        triple       <= (13'(start_symbol) << 1) + 13'(start_symbol);
        hundred_one  <= (18'(start_symbol) << 6) + (18'(start_symbol) << 5) + (18'(start_symbol) << 2) + 18'(start_symbol);
        partial_high <= (27'(triple) << 13) + (27'(triple) << 12) + (27'(triple) << 9) + (27'(triple) << 8);
        partial_low  <= (27'(triple) << 5) + (27'(triple) << 4) + (27'(triple) << 2);
        offset_base  <= hundred_one;
        triple_late  <= triple;
        word_offset  <= offset_base + 18'(quotient);
        first_lane   <= 4'(triple_late << 1) - 4'(quotient * 11'd10);
        lead_word    <= rx_word0 + 32'(word_offset) - 32'(LEAD + 1);
    end

    assign quotient = 11'((partial_high + partial_low) >> 16);

    // ========================================================================
    // Bin generator
    // ========================================================================

    // The generator describes the word LEAD cycles ahead of the stream. Lane 0
    // of that word is bin 10 base + offset of symbol, with offset even.
    logic        running;
    logic [6:0]  base;
    logic [3:0]  offset;
    logic [11:0] symbol;
    logic [11:0] symbol_first;
    logic [11:0] symbol_last;
    logic [31:0] expected_word;
    logic        next_symbol;
    logic        start_inside;
    logic        restart_now;
    logic [11:0] restart_symbol;
    logic        final_word;
    logic [3:0]  flags;
    logic [6:0]  init_base;
    logic [3:0]  init_offset;
    logic [11:0] init_symbol;
    logic        stream_ok;

    // Next word in the next symbol, and the start of symbol + 1 in this word
    assign next_symbol  = (base == 7'd101) | ((base == 7'd100) & (offset >= 4'd6));
    assign start_inside = (base == 7'd101) | ((base == 7'd100) & (offset == 4'd8));

    // Restart at the first symbol that starts after this word
    assign restart_now    = running & accumulate_restart;
    assign restart_symbol = start_inside ? symbol + 12'd2 : symbol + 12'd1;
    assign final_word     = running & next_symbol & (symbol == symbol_last) & !restart_now;

    // Symbol flags: active and first, for this symbol and the next
    assign flags[0] = running & (symbol >= symbol_first) & (symbol <= symbol_last);
    assign flags[1] = symbol == symbol_first;
    assign flags[2] = running & ((symbol + 12'd1) >= symbol_first) & ((symbol + 12'd1) <= symbol_last);
    assign flags[3] = (symbol + 12'd1) == symbol_first;

    // First word of symbol s0, or of s0 - 1 when s0 starts inside it
    always_comb begin
        init_base   = 7'd101;
        init_offset = 4'd0;
        init_symbol = 12'(start_symbol) - 12'd1;
        case (first_lane)
            4'd2: begin
                init_offset = 4'd4;
            end
            4'd4: begin
                init_offset = 4'd2;
            end
            4'd6: begin
                init_offset = 4'd0;
            end
            4'd8: begin
                init_base   = 7'd100;
                init_offset = 4'd8;
            end
            default: begin
                init_base   = 7'd0;
                init_offset = 4'd0;
                init_symbol = 12'(start_symbol);
            end
        endcase
    end

    assign stream_ok = sample_valid & (sample_word == expected_word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            base          <= '0;
            offset        <= '0;
            symbol        <= '0;
            symbol_first  <= '0;
            symbol_last   <= '0;
            expected_word <= '0;
        end else if (accumulate_start || reception_stop) begin
            running <= 1'b0;
        end else if (waiting && sample_valid && (sample_word == lead_word)) begin
            running       <= 1'b1;
            base          <= init_base;
            offset        <= init_offset;
            symbol        <= init_symbol;
            symbol_first  <= 12'(start_symbol);
            symbol_last   <= 12'(start_symbol) + 12'(start_count) - 12'd1;
            expected_word <= lead_word + 32'd1;
        end else if (running) begin
            running       <= stream_ok & !final_word;
            expected_word <= expected_word + 32'd1;
            if (next_symbol) begin
                base   <= 7'd0;
                offset <= (base == 7'd100) ? offset - 4'd6 : offset + 4'd4;
                symbol <= symbol + 12'd1;
            end else begin
                base <= base + 7'd1;
            end
            if (restart_now) begin
                symbol_first <= restart_symbol;
                symbol_last  <= restart_symbol + 12'(start_count) - 12'd1;
            end
        end
    end

    // ========================================================================
    // Lane decode
    // ========================================================================

    // Lane k holds bin 10 base + offset + k, or wraps to bin 0..7 of the next
    // symbol at address 0
    function automatic logic [8:0] lane_decode(
        input logic [6:0] word_base,
        input logic [3:0] word_offset_bins,
        input logic [3:0] word_flags,
        input logic [3:0] lane
    );
        logic [4:0] position;
        logic       wrap;
        logic [6:0] address;
        position = 5'(word_offset_bins) + 5'(lane);
        wrap     = ((word_base == 7'd101) & (position >= 5'd6))
                 | ((word_base == 7'd100) & (position >= 5'd16));
        address  = wrap ? 7'd0 : word_base + 7'(position >= 5'd10);
        return wrap ? {word_flags[2], word_flags[3], address} : {word_flags[0], word_flags[1], address};
    endfunction

    // Schedule for the write stage
    logic [15:0] delayed [WRITE_DELAY];
    logic        write_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < WRITE_DELAY; stage++) begin
                delayed[stage] <= '0;
            end
            write_final            <= 1'b0;
            accumulate_done        <= 1'b0;
            accumulate_last_symbol <= '0;
            accumulate_taken       <= '0;
        end else if (reception_stop) begin
            // The bank slices drop their write enables one edge later, which
            // the report phase gives by keeping this region on
            for (int stage = 0; stage < WRITE_DELAY; stage++) begin
                delayed[stage] <= '0;
            end
            write_final     <= 1'b0;
            accumulate_done <= 1'b0;
        end else begin
            delayed[0] <= {final_word, flags, offset, base};
            for (int stage = 1; stage < WRITE_DELAY; stage++) begin
                delayed[stage] <= delayed[stage - 1];
            end
            write_final     <= delayed[WRITE_DELAY - 1][15];
            accumulate_done <= write_final;
            if (final_word) begin
                accumulate_last_symbol <= symbol_last;
                accumulate_taken       <= start_count;
            end
        end
    end

    // ========================================================================
    // Bank slices
    // ========================================================================

    logic       shared_read_enable;
    logic [7:0] shared_read_address;
    logic       read_owner_accumulator;

    // Port 1 owner: 0 accumulator, 1 correlator, 2 leading edge, 3 host link
    always_comb begin
        case (port1_owner)
            2'd1: begin
                shared_read_enable  = correlator_read_enable;
                shared_read_address = correlator_read_address;
            end
            2'd2: begin
                shared_read_enable  = edge_read_enable;
                shared_read_address = edge_read_address;
            end
            2'd3: begin
                shared_read_enable  = host_read_enable;
                shared_read_address = host_read_address;
            end
            default: begin
                shared_read_enable  = 1'b0;
                shared_read_address = 8'd0;
            end
        endcase
    end

    assign read_owner_accumulator = port1_owner == 2'd0;

    for (genvar bank = 0; bank < 10; bank++) begin : g_bank
        logic [8:0] read_lane;
        logic [8:0] write_lane;

        // Bank b reads the previous sum of lane b + 6 and writes lane b
        assign read_lane  = lane_decode(base, offset, flags, 4'((bank + 6) % 10));
        assign write_lane = lane_decode(delayed[WRITE_DELAY - 1][6:0],
                                        delayed[WRITE_DELAY - 1][10:7],
                                        delayed[WRITE_DELAY - 1][14:11],
                                        4'(bank));

        bank_slice u_slice (
            .clk                       (clk),
            .rst_n                     (rst_n),
            .read_owner_accumulator    (read_owner_accumulator),
            .accumulator_read_enable   (read_lane[8] & !read_lane[7]),
            .accumulator_read_address  (read_lane[6:0]),
            .shared_read_enable        (shared_read_enable),
            .shared_read_address       (shared_read_address),
            .sram_read_enable          (bank_sram_read_enable[bank]),
            .sram_read_address         (bank_sram_read_address[bank * 8 +: 8]),
            .sram_read_data            (bank_sram_read_data[bank * 32 +: 32]),
            .read_data                 (bank_read_data[bank * 32 +: 32]),
            .previous_read_data        (bank_read_data[((bank + 4) % 10) * 32 +: 32]),
            .sample_valid              (sample_valid),
            .sample_i                  (sample_i[bank * 6 +: 6]),
            .sample_q                  (sample_q[bank * 6 +: 6]),
            .accumulator_write_enable  (write_lane[8]),
            .accumulator_write_first   (write_lane[7]),
            .accumulator_write_address (write_lane[6:0]),
            .write_owner_correlator    (port0_owner),
            .correlator_write_enable   (bank_write_enable[bank]),
            .correlator_write_address  (bank_write_address[bank * 8 +: 8]),
            .correlator_write_data     (bank_write_data[bank * 32 +: 32]),
            .sram_write_enable         (bank_sram_write_enable[bank]),
            .sram_write_address        (bank_sram_write_address[bank * 8 +: 8]),
            .sram_write_data           (bank_sram_write_data[bank * 32 +: 32])
        );
    end

endmodule
