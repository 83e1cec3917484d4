// ============================================================================
// decoder_north.sv : PHR and PSDU decoding beside the PSDU buffer
// ============================================================================

module decoder_north (
    input  logic              clk,
    input  logic              rst_n,

    // Sequencer
    input  logic              sfd_start,
    input  logic              reception_stop,
    input  logic              data_grant,
    output logic              decode_done,
    output logic [7:0]        decode_status,
    output logic [12:0]       phr_bits,
    output logic [9:0]        psdu_length,

    // Configuration
    input  logic [9:0]        cfg_psdu_limit,

    // South half
    input  logic              search_failed,
    input  logic              soft_valid,
    input  logic signed [3:0] soft_l0,
    input  logic signed [3:0] soft_l1,
    output logic              data_stop,

    // PSDU buffer port 0
    output logic              psdu_write_enable,
    output logic [9:0]        psdu_write_address,
    output logic [7:0]        psdu_write_data
);

    localparam logic [7:0] STATUS_FRAME   = 8'h00;
    localparam logic [7:0] STATUS_NO_SFD  = 8'h02;
    localparam logic [7:0] STATUS_PHR     = 8'h04;
    localparam logic [7:0] STATUS_RS      = 8'h05;
    localparam logic [7:0] STATUS_OVERRUN = 8'h07;
    localparam logic [7:0] STATUS_LENGTH  = 8'h0C;

    localparam logic [13:0] PHR_SYMBOLS = 14'd21;

    typedef enum logic [2:0] {
        IDLE,
        PHR,
        CHECK,
        SIZE,
        PSDU
    } state_t;

    state_t      state;

    // ------------------------------------------------------------------------
    // Inputs from the south half
    // ------------------------------------------------------------------------

    // Registered again on this side, so that the route across the block has
    // a cycle of its own. Whatever arrives with sfd_start or reception_stop
    // belongs to a reception that has ended, and is dropped.

    logic              arrived_valid;
    logic signed [3:0] arrived_l0;
    logic signed [3:0] arrived_l1;
    logic              arrived_failed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived_valid  <= 1'b0;
            arrived_l0     <= '0;
            arrived_l1     <= '0;
            arrived_failed <= 1'b0;
        end else begin
            arrived_valid  <= soft_valid && !sfd_start && !reception_stop;
            arrived_l0     <= soft_l0;
            arrived_l1     <= soft_l1;
            arrived_failed <= search_failed && !sfd_start && !reception_stop;
        end
    end

    logic        listening;
    logic        psdu_part;
    logic        total_known;
    logic [13:0] symbol_index;
    logic [13:0] psdu_symbols;
    logic        soft_last;

    // ------------------------------------------------------------------------
    // Viterbi decoder
    // ------------------------------------------------------------------------

    logic        viterbi_restart;
    logic        viterbi_stream;
    logic        bit_valid;
    logic        bit_value;
    logic        path_valid;
    logic [23:0] path_zero;

    assign soft_last = psdu_part ? (total_known && (symbol_index + 14'd1 == psdu_symbols))
                                 : (symbol_index + 14'd1 == PHR_SYMBOLS);

    viterbi_decoder u_viterbi (
        .clk        (clk),
        .rst_n      (rst_n),
        .restart    (viterbi_restart),
        .stream     (viterbi_stream),
        .soft_valid (arrived_valid && listening),
        .soft_l0    (arrived_l0),
        .soft_l1    (arrived_l1),
        .soft_last  (soft_last),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .path_valid (path_valid),
        .path_zero  (path_zero)
    );

    // ------------------------------------------------------------------------
    // PHR check, positions 1 to 19 are path bits 20 down to 2
    // ------------------------------------------------------------------------

    logic [18:0] phr_received;
    logic        check_done;
    logic        check_passed;
    logic [12:0] check_data;

    always_comb begin
        for (int m = 0; m < 19; m++) begin
            phr_received[m] = path_zero[20 - m];
        end
    end

    phr_check u_phr_check (
        .clk    (clk),
        .rst_n  (rst_n),
        .check  (path_valid && (state == PHR)),
        .phr    (phr_received),
        .done   (check_done),
        .passed (check_passed),
        .data   (check_data)
    );

    // ------------------------------------------------------------------------
    // PSDU size: K = ceil(8 length / 6) symbols in ceil(K / 55) blocks
    // ------------------------------------------------------------------------

    logic        thirds_start;
    logic        thirds_done;
    logic [11:0] thirds_quotient;
    logic        blocks_done;
    logic [10:0] blocks_quotient;
    logic [5:0]  blocks_remainder;
    logic [5:0]  block_count;

    decoder_divider #(
        .WIDTH   (12),
        .DIVISOR (3)
    ) u_thirds (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (reception_stop),
        .start     (thirds_start),
        .dividend  ({check_data[9:0], 2'b10}),
        .done      (thirds_done),
        .quotient  (thirds_quotient),
        .remainder ()
    );

    decoder_divider #(
        .WIDTH   (11),
        .DIVISOR (55)
    ) u_blocks (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (reception_stop),
        .start     (thirds_done),
        .dividend  (thirds_quotient[10:0]),
        .done      (blocks_done),
        .quotient  (blocks_quotient),
        .remainder (blocks_remainder)
    );

    assign block_count = 6'(blocks_quotient + 11'(blocks_remainder != 6'd0));

    // ------------------------------------------------------------------------
    // RS decoder and PSDU writer
    // ------------------------------------------------------------------------

    logic       psdu_abort;
    logic       symbol_valid;
    logic [5:0] symbol;
    logic       rs_failed;
    logic       writer_finished;

    rs_decoder u_rs_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .abort        (psdu_abort),
        .start        (thirds_done),
        .symbol_count (thirds_quotient[10:0]),
        .bit_valid    (bit_valid),
        .bit_value    (bit_value),
        .symbol_valid (symbol_valid),
        .symbol       (symbol),
        .failed       (rs_failed)
    );

    psdu_writer u_psdu_writer (
        .clk                (clk),
        .rst_n              (rst_n),
        .abort              (psdu_abort),
        .start              (thirds_done),
        .length             (psdu_length),
        .symbol_valid       (symbol_valid),
        .symbol             (symbol),
        .psdu_write_enable  (psdu_write_enable),
        .psdu_write_address (psdu_write_address),
        .psdu_write_data    (psdu_write_data),
        .finished           (writer_finished)
    );

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic       finish;
    logic [7:0] finish_status;

    always_comb begin
        finish        = 1'b0;
        finish_status = STATUS_FRAME;
        thirds_start  = 1'b0;

        case (state)
            PHR: begin
                if (arrived_failed) begin
                    finish        = 1'b1;
                    finish_status = STATUS_NO_SFD;
                end
            end

            CHECK: begin
                if (check_done) begin
                    if (!check_passed) begin
                        finish        = 1'b1;
                        finish_status = STATUS_PHR;
                    end else if (check_data[9:0] > cfg_psdu_limit) begin
                        finish        = 1'b1;
                        finish_status = STATUS_LENGTH;
                    end else if (!data_grant) begin
                        finish        = 1'b1;
                        finish_status = STATUS_OVERRUN;
                    end else if (check_data[9:0] == 10'd0) begin
                        finish        = 1'b1;
                        finish_status = STATUS_FRAME;
                    end else begin
                        thirds_start = 1'b1;
                    end
                end
            end

            SIZE, PSDU: begin
                if (rs_failed) begin
                    finish        = 1'b1;
                    finish_status = STATUS_RS;
                end else if (writer_finished) begin
                    finish        = 1'b1;
                    finish_status = STATUS_FRAME;
                end
            end

            default: begin
            end
        endcase
    end

    assign psdu_abort = sfd_start || reception_stop || finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            listening       <= 1'b0;
            psdu_part       <= 1'b0;
            total_known     <= 1'b0;
            symbol_index    <= '0;
            psdu_symbols    <= '0;
            viterbi_restart <= 1'b0;
            viterbi_stream  <= 1'b0;
            decode_done     <= 1'b0;
            decode_status   <= '0;
            phr_bits        <= '0;
            psdu_length     <= '0;
            data_stop       <= 1'b0;
        end else begin
            viterbi_restart <= 1'b0;
            decode_done     <= 1'b0;
            data_stop       <= 1'b0;

            if (sfd_start) begin
                state           <= PHR;
                listening       <= 1'b1;
                psdu_part       <= 1'b0;
                total_known     <= 1'b0;
                symbol_index    <= '0;
                viterbi_restart <= 1'b1;
                viterbi_stream  <= 1'b0;
                decode_status   <= '0;
                phr_bits        <= '0;
                psdu_length     <= '0;
            end else if (reception_stop) begin
                state     <= IDLE;
                listening <= 1'b0;
            end else begin
                // Symbol count of the current part
                if (arrived_valid && listening) begin
                    if (soft_last && !psdu_part) begin
                        psdu_part    <= 1'b1;
                        symbol_index <= '0;
                    end else if (soft_last) begin
                        listening <= 1'b0;
                    end else begin
                        symbol_index <= symbol_index + 14'd1;
                    end
                end

                // The PSDU starts from state zero again
                if (path_valid && (state == PHR)) begin
                    viterbi_restart <= 1'b1;
                    viterbi_stream  <= 1'b1;
                    state           <= CHECK;
                end

                if (state == CHECK && check_done && check_passed) begin
                    phr_bits    <= check_data;
                    psdu_length <= check_data[9:0];
                end
                if (thirds_start) begin
                    state <= SIZE;
                end

                if (state == SIZE && blocks_done) begin
                    psdu_symbols <= 14'(6 * 14'(thirds_quotient)) + 14'(48 * 14'(block_count)) + 14'd2;
                    total_known  <= 1'b1;
                    state        <= PSDU;
                end

                if (finish) begin
                    decode_done   <= 1'b1;
                    decode_status <= finish_status;
                    data_stop     <= 1'b1;
                    listening     <= 1'b0;
                    state         <= IDLE;
                end
            end
        end
    end

endmodule
