// ============================================================================
// host_parser.sv : host packet parser on the core clock
// ============================================================================

module host_parser (
    input  logic        clk,
    input  logic        rst_n,

    // Inbound FIFO read side
    input  logic        inbound_valid,
    input  logic [33:0] inbound_data,
    output logic        inbound_read,
    input  logic        mac_reset,

    // Configuration
    output logic        config_write_enable,
    output logic [5:0]  config_write_address,
    output logic [31:0] config_write_data,
    output logic        config_commit,
    output logic        config_discard,
    output logic        config_access,
    output logic [6:0]  config_read_address,
    input  logic [31:0] config_read_data,

    // Sequencer requests
    output logic        rx_start_request,
    output logic [31:0] rx_start_word,
    output logic        rx_stop_request,

    // Read data for the report builder
    output logic        response_valid,
    output logic [15:0] response_address,
    output logic [31:0] response_data,
    output logic        response_request,
    input  logic        response_taken
);

    localparam logic [7:0] TYPE_WRITE = 8'h01;
    localparam logic [7:0] TYPE_READ  = 8'h02;
    localparam logic [7:0] TYPE_START = 8'h03;
    localparam logic [7:0] TYPE_STOP  = 8'h04;

    localparam logic [6:0] WRITE_WORDS_MAX = 7'd64;

    typedef enum logic [1:0] {
        HEADER,
        WRITE,
        START,
        DISCARD
    } state_t;

    state_t      state;

    logic [31:0] word;
    logic        word_last;
    logic        word_first;
    logic        word_tail;
    logic [7:0]  word_type;
    logic        running;
    logic        read_header;
    logic        stall;
    logic        take;

    logic [16:0] write_address;
    logic [6:0]  write_count;
    logic        read_capture;

    assign word       = inbound_data[31:0];
    assign word_last  = inbound_data[32];
    assign word_first = inbound_data[33];
    assign word_type  = word[31:24];

    // A word that starts no packet reaches the header state only after a core
    // reset. It belongs to a packet that the reset cut, and is dropped.
    assign word_tail = (state == HEADER) & ~word_first;

    // Words wait in the FIFO while the core side is in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // A read waits while the previous read data is still unsent
    assign read_header  = (state == HEADER) & word_first & (word_type == TYPE_READ) & word_last;
    assign stall        = read_header & (read_capture | response_valid);
    assign take         = running & inbound_valid & ~stall & ~mac_reset;
    assign inbound_read = take;

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= HEADER;
            write_address <= '0;
            write_count   <= '0;
        end else if (mac_reset) begin
            state <= HEADER;
        end else if (take && !word_tail) begin
            case (state)
                HEADER: begin
                    write_address <= {1'b0, word[15:0]};
                    write_count   <= '0;
                    if (!word_last) begin
                        case (word_type)
                            TYPE_WRITE: state <= WRITE;
                            TYPE_START: state <= START;
                            default:    state <= DISCARD;
                        endcase
                    end
                end

                WRITE: begin
                    write_address <= write_address + 1'b1;
                    write_count   <= write_count + 1'b1;
                    if (word_last) begin
                        state <= HEADER;
                    end else if (write_count == WRITE_WORDS_MAX - 1'b1) begin
                        state <= DISCARD;
                    end
                end

                START: begin
                    state <= word_last ? HEADER : DISCARD;
                end

                default: begin
                    if (word_last) begin
                        state <= HEADER;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration writes
    // ------------------------------------------------------------------------

    // Writes, commits and discards of the next cycle, for the gate of the
    // staging registers
    assign config_access = take & ~word_tail & ((state == WRITE)
                         | ((state == HEADER) & (word_type == TYPE_WRITE) & ~word_last));

    // A packet longer than 65 words goes to DISCARD before its last word, so
    // the commit is never made and its buffered writes are dropped by the
    // next write packet.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_write_enable  <= 1'b0;
            config_write_address <= '0;
            config_write_data    <= '0;
            config_commit        <= 1'b0;
            config_discard       <= 1'b0;
        end else begin
            config_write_enable <= 1'b0;
            config_commit       <= 1'b0;
            config_discard      <= 1'b0;
            if (take && !word_tail) begin
                if (state == HEADER && word_type == TYPE_WRITE && !word_last) begin
                    config_discard <= 1'b1;
                end
                if (state == WRITE) begin
                    config_write_enable  <= (write_address < 17'h00040);
                    config_write_address <= write_address[5:0];
                    config_write_data    <= word;
                    config_commit        <= word_last;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Start and stop
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_start_request <= 1'b0;
            rx_start_word    <= '0;
            rx_stop_request  <= 1'b0;
        end else begin
            rx_start_request <= 1'b0;
            rx_stop_request  <= 1'b0;
            if (take && !word_tail) begin
                if (state == START && word_last) begin
                    rx_start_request <= 1'b1;
                    rx_start_word    <= word;
                end
                if (state == HEADER && word_type == TYPE_STOP && word_last) begin
                    rx_stop_request <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // Addresses above the timebase select an empty slot and read as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture        <= 1'b0;
            config_read_address <= '0;
            response_address    <= '0;
        end else begin
            read_capture <= 1'b0;
            if (take && read_header && !mac_reset) begin
                read_capture        <= 1'b1;
                response_address    <= word[15:0];
                config_read_address <= (word[15:0] <= 16'h0040) ? word[6:0] : 7'h7F;
            end
        end
    end

    assign response_request = read_capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_data  <= '0;
        end else if (mac_reset) begin
            response_valid <= 1'b0;
        end else if (read_capture) begin
            response_valid <= 1'b1;
            response_data  <= config_read_data;
        end else if (response_taken) begin
            response_valid <= 1'b0;
        end
    end

endmodule
