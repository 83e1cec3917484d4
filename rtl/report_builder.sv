// ============================================================================
// report_builder.sv : report, frame and read-data packets to host
// ============================================================================

module report_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mac_reset,

    // Outbound FIFO write side
    output logic         outbound_write,
    output logic [32:0]  outbound_data,
    input  logic [4:0]   outbound_free,

    // Report request and fields
    input  logic         report_start,
    input  logic [7:0]   report_status,
    input  logic [31:0]  report_word0,
    input  logic [31:0]  report_time,
    input  logic [7:0]   report_fraction,
    input  logic [5:0]   report_gain,
    input  logic [10:0]  report_symbols,
    input  logic [9:0]   report_first_tap,
    input  logic [9:0]   report_peak_tap,
    input  logic [16:0]  report_peak_magnitude,
    input  logic [16:0]  report_noise,
    input  logic [7:0]   report_lag_first,
    input  logic [15:0]  report_lag_magnitude,
    input  logic [15:0]  report_frequency,
    input  logic [15:0]  report_attempts,
    input  logic [31:0]  report_word0_time,
    input  logic         report_window_valid,
    input  logic         report_whole_cir,
    input  logic         report_frame,
    input  logic [12:0]  report_phr,
    input  logic [9:0]   report_psdu_length,
    output logic         report_cir_done,
    output logic         frame_released,
    output logic         busy,

    // Bank read bus
    output logic         bank_read_enable,
    output logic [7:0]   bank_read_address,
    input  logic [319:0] bank_read_data,

    // PSDU buffer port 1
    output logic         psdu_read_enable,
    output logic [9:0]   psdu_read_address,
    input  logic [7:0]   psdu_read_data,

    // Read data from the parser
    input  logic         response_valid,
    input  logic [15:0]  response_address,
    input  logic [31:0]  response_data,
    output logic         response_taken
);

    localparam logic [7:0] TYPE_REPORT = 8'h81;
    localparam logic [7:0] TYPE_FRAME  = 8'h82;
    localparam logic [7:0] TYPE_READ   = 8'h83;

    localparam logic [7:0] CIR_BASE = 8'd128;

    typedef enum logic [2:0] {
        IDLE,
        FIELDS,
        TAPS,
        FRAME_HEAD,
        FRAME_PHR,
        FRAME_BYTES,
        READ_HEAD,
        READ_WORD
    } state_t;

    // Source of each word in the read pipeline
    typedef enum logic [2:0] {
        SOURCE_FIELD,
        SOURCE_BANK,
        SOURCE_ZERO,
        SOURCE_FRAME_HEAD,
        SOURCE_PHR,
        SOURCE_BYTE,
        SOURCE_READ_HEAD,
        SOURCE_READ_DATA
    } source_t;

    typedef struct packed {
        logic    valid;
        source_t source;
        logic [3:0] index;
        logic    complete;
        logic    last;
    } slot_t;

    state_t      state;
    slot_t       issue;
    slot_t       stage [3];

    logic        report_pending;
    logic        report_open;
    logic        frame_open;
    logic        response_sent;

    logic        whole_cir;
    logic        window_valid;
    logic        frame_follows;
    logic [12:0] frame_phr;
    logic [9:0]  frame_length;
    logic [9:0]  frame_last_byte;
    logic [8:0]  frame_words;

    logic [9:0]  window_tap;
    logic [6:0]  window_quotient;
    logic [3:0]  window_remainder;

    logic [3:0]  field_index;
    logic [6:0]  tap_quotient;
    logic [3:0]  tap_remainder;
    logic [9:0]  taps_left;
    logic [9:0]  byte_index;

    logic [2:0]  words_pending;
    logic        room;
    logic        advance;

    logic [7:0]  psdu_byte;
    logic [23:0] gathered;
    logic [31:0] field_word;
    logic [31:0] bank_word;
    logic [31:0] byte_word;
    logic [31:0] push_word;
    logic        push;
    logic        push_report_end;
    logic        push_frame_end;
    logic        push_read_end;

    // ------------------------------------------------------------------------
    // Request latches
    // ------------------------------------------------------------------------

    // Frame fields are latched only for a report that has a frame, because a
    // report without one can arrive while the previous frame is still read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whole_cir     <= 1'b0;
            window_valid  <= 1'b0;
            frame_follows <= 1'b0;
            frame_phr     <= '0;
            frame_length  <= '0;
        end else if (report_start) begin
            whole_cir     <= report_whole_cir;
            window_valid  <= report_window_valid;
            frame_follows <= report_frame;
            if (report_frame) begin
                frame_phr    <= report_phr;
                frame_length <= report_psdu_length;
            end
        end
    end

    assign frame_last_byte = frame_length - 1'b1;
    assign frame_words     = 9'd2 + 9'(({1'b0, frame_length} + 11'd3) >> 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pending <= 1'b0;
        end else if (mac_reset) begin
            report_pending <= 1'b0;
        end else if (report_start) begin
            report_pending <= 1'b1;
        end else if (state == IDLE) begin
            report_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Window start
    // ------------------------------------------------------------------------

    // Tap k lies in bank k mod 10 at address 128 + k / 10. The quotient is
    // (k x 205) >> 11, exact for k below 1,024, and settles from the held
    // first path tap long before the ten field words have gone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_tap       <= '0;
            window_quotient  <= '0;
            window_remainder <= '0;
        end else begin
            window_tap       <= (report_first_tap < 10'd8) ? report_first_tap + 10'd1008 : report_first_tap - 10'd8;
            window_quotient  <= 7'((18'(window_tap) * 18'd205) >> 11);
            window_remainder <= 4'(window_tap - 10'(window_quotient) * 10'd10);
        end
    end

    // ------------------------------------------------------------------------
    // Word issue
    // ------------------------------------------------------------------------

    // A word is issued only when the FIFO has room for it and for every word
    // still in the read pipeline.
    always_comb begin
        words_pending = '0;
        for (int s = 0; s < 3; s++) begin
            words_pending = words_pending + 3'(stage[s].valid & stage[s].complete);
        end
    end

    assign room    = (outbound_free > 5'(words_pending));
    assign advance = room & ~mac_reset;

    always_comb begin
        issue          = '0;
        issue.complete = 1'b1;
        case (state)
            FIELDS: begin
                issue.valid  = 1'b1;
                issue.source = SOURCE_FIELD;
                issue.index  = field_index;
            end

            TAPS: begin
                issue.valid  = 1'b1;
                issue.source = window_valid ? SOURCE_BANK : SOURCE_ZERO;
                issue.index  = tap_remainder;
                issue.last   = (taps_left == '0);
            end

            FRAME_HEAD: begin
                issue.valid  = 1'b1;
                issue.source = SOURCE_FRAME_HEAD;
            end

            FRAME_PHR: begin
                issue.valid  = 1'b1;
                issue.source = SOURCE_PHR;
                issue.last   = (frame_length == '0);
            end

            FRAME_BYTES: begin
                issue.valid    = 1'b1;
                issue.source   = SOURCE_BYTE;
                issue.index    = {2'b00, byte_index[1:0]};
                issue.complete = (byte_index[1:0] == 2'd3) | (byte_index == frame_last_byte);
                issue.last     = (byte_index == frame_last_byte);
            end

            READ_HEAD: begin
                issue.valid  = 1'b1;
                issue.source = SOURCE_READ_HEAD;
            end

            READ_WORD: begin
                issue.valid  = 1'b1;
                issue.source = SOURCE_READ_DATA;
                issue.last   = 1'b1;
            end

            default: begin
                issue.valid = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            field_index   <= '0;
            tap_quotient  <= '0;
            tap_remainder <= '0;
            taps_left     <= '0;
            byte_index    <= '0;
            response_sent <= 1'b0;
        end else if (mac_reset) begin
            state         <= IDLE;
            response_sent <= 1'b0;
        end else begin
            if (response_taken) begin
                response_sent <= 1'b0;
            end

            case (state)
                IDLE: begin
                    field_index <= '0;
                    if (report_pending) begin
                        state <= FIELDS;
                    end else if (response_valid && !response_sent) begin
                        state <= READ_HEAD;
                    end
                end

                FIELDS: begin
                    if (room) begin
                        field_index <= field_index + 1'b1;
                        if (field_index == 4'd9) begin
                            state         <= TAPS;
                            tap_quotient  <= whole_cir ? 7'd0 : window_quotient;
                            tap_remainder <= whole_cir ? 4'd0 : window_remainder;
                            taps_left     <= whole_cir ? 10'd1015 : 10'd15;
                        end
                    end
                end

                TAPS: begin
                    if (room) begin
                        taps_left <= taps_left - 1'b1;
                        if (tap_quotient == 7'd101 && tap_remainder == 4'd5) begin
                            tap_quotient  <= '0;
                            tap_remainder <= '0;
                        end else if (tap_remainder == 4'd9) begin
                            tap_quotient  <= tap_quotient + 1'b1;
                            tap_remainder <= '0;
                        end else begin
                            tap_remainder <= tap_remainder + 1'b1;
                        end
                        if (taps_left == '0) begin
                            state <= frame_follows ? FRAME_HEAD : IDLE;
                        end
                    end
                end

                FRAME_HEAD: begin
                    if (room) begin
                        state <= FRAME_PHR;
                    end
                end

                FRAME_PHR: begin
                    if (room) begin
                        byte_index <= '0;
                        state      <= (frame_length == '0) ? IDLE : FRAME_BYTES;
                    end
                end

                FRAME_BYTES: begin
                    if (room) begin
                        byte_index <= byte_index + 1'b1;
                        if (byte_index == frame_last_byte) begin
                            state <= IDLE;
                        end
                    end
                end

                READ_HEAD: begin
                    if (room) begin
                        state <= READ_WORD;
                    end
                end

                default: begin
                    if (room) begin
                        state         <= IDLE;
                        response_sent <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Memory reads
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_enable  <= 1'b0;
            bank_read_address <= '0;
            psdu_read_enable  <= 1'b0;
            psdu_read_address <= '0;
        end else begin
            bank_read_enable  <= advance & issue.valid & (issue.source == SOURCE_BANK);
            bank_read_address <= CIR_BASE + 8'(tap_quotient);
            psdu_read_enable  <= advance & issue.valid & (issue.source == SOURCE_BYTE);
            psdu_read_address <= byte_index;
        end
    end

    // Bytes reach the pins after the falling edge of the cycle after the
    // address and are taken on the next rising edge, beside the bank data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psdu_byte <= '0;
        end else begin
            psdu_byte <= psdu_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    // Stage 0 runs beside the memory address, so stage 2 meets the data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage[0] <= '0;
            stage[1] <= '0;
            stage[2] <= '0;
        end else if (mac_reset) begin
            stage[0] <= '0;
            stage[1] <= '0;
            stage[2] <= '0;
        end else begin
            stage[0]       <= issue;
            stage[0].valid <= issue.valid & advance;
            stage[1]       <= stage[0];
            stage[2]       <= stage[1];
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    always_comb begin
        case (stage[2].index)
            4'd0:    field_word = {TYPE_REPORT, report_status, whole_cir ? 16'd1026 : 16'd26};
            4'd1:    field_word = report_word0;
            4'd2:    field_word = report_time;
            4'd3:    field_word = {report_fraction, 2'b00, report_gain, 5'b00000, report_symbols};
            4'd4:    field_word = {6'b000000, report_first_tap, 6'b000000, report_peak_tap};
            4'd5:    field_word = {15'b0, report_peak_magnitude};
            4'd6:    field_word = {15'b0, report_noise};
            4'd7:    field_word = {8'h00, report_lag_first, report_lag_magnitude};
            4'd8:    field_word = {report_attempts, report_frequency};
            default: field_word = report_word0_time;
        endcase
    end

    always_comb begin
        bank_word = '0;
        for (int b = 0; b < 10; b++) begin
            if (stage[2].index == 4'(b)) begin
                bank_word = bank_read_data[32*b +: 32];
            end
        end
    end

    always_comb begin
        case (stage[2].index[1:0])
            2'd0:    byte_word = {24'h000000, psdu_byte};
            2'd1:    byte_word = {16'h0000, psdu_byte, gathered[7:0]};
            2'd2:    byte_word = {8'h00, psdu_byte, gathered[15:0]};
            default: byte_word = {psdu_byte, gathered};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gathered <= '0;
        end else if (stage[2].valid && stage[2].source == SOURCE_BYTE) begin
            gathered <= byte_word[23:0];
        end
    end

    always_comb begin
        case (stage[2].source)
            SOURCE_FIELD:      push_word = field_word;
            SOURCE_BANK:       push_word = bank_word;
            SOURCE_FRAME_HEAD: push_word = {TYPE_FRAME, 8'h00, 7'b0000000, frame_words};
            SOURCE_PHR:        push_word = {19'b0, frame_phr};
            SOURCE_BYTE:       push_word = byte_word;
            SOURCE_READ_HEAD:  push_word = {TYPE_READ, 8'h00, response_address};
            SOURCE_READ_DATA:  push_word = response_data;
            default:           push_word = '0;
        endcase
    end

    assign push           = stage[2].valid & stage[2].complete & ~mac_reset;
    assign outbound_write = push;
    assign outbound_data  = {stage[2].last, push_word};

    assign push_report_end = push & stage[2].last & (stage[2].source == SOURCE_BANK || stage[2].source == SOURCE_ZERO);
    assign push_frame_end  = push & stage[2].last & (stage[2].source == SOURCE_PHR || stage[2].source == SOURCE_BYTE);
    assign push_read_end   = push & (stage[2].source == SOURCE_READ_DATA);
    assign response_taken  = push_read_end;

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    // Work in hand or a pulse still to clear, so the gate stays open
    assign busy = (state != IDLE) | report_pending | report_open | frame_open | response_valid
                | stage[0].valid | stage[1].valid | stage[2].valid
                | report_cir_done | frame_released;

    // ------------------------------------------------------------------------
    // Releases
    // ------------------------------------------------------------------------

    // A MAC reset drops the report and frame in flight and counts as their
    // last reads, so the banks and the PSDU buffer are handed back at once.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_open     <= 1'b0;
            frame_open      <= 1'b0;
            report_cir_done <= 1'b0;
            frame_released  <= 1'b0;
        end else begin
            report_cir_done <= 1'b0;
            frame_released  <= 1'b0;
            if (mac_reset) begin
                report_open     <= 1'b0;
                frame_open      <= 1'b0;
                report_cir_done <= report_open | report_start;
                frame_released  <= frame_open | (report_start & report_frame);
            end else begin
                if (report_start) begin
                    report_open <= 1'b1;
                end else if (push_report_end) begin
                    report_open     <= 1'b0;
                    report_cir_done <= 1'b1;
                end
                if (report_start && report_frame) begin
                    frame_open <= 1'b1;
                end else if (push_frame_end) begin
                    frame_open     <= 1'b0;
                    frame_released <= 1'b1;
                end
            end
        end
    end

endmodule
