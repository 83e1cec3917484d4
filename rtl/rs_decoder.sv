// ============================================================================
// rs_decoder.sv : RS(63,55) block decoder for the PSDU bit stream
// ============================================================================

module rs_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        abort,
    input  logic        start,
    input  logic [10:0] symbol_count,

    // Decoded bits, least significant bit of each symbol first
    input  logic        bit_valid,
    input  logic        bit_value,

    // Corrected message symbols in order
    output logic        symbol_valid,
    output logic [5:0]  symbol,
    output logic        failed
);

    // ------------------------------------------------------------------------
    // Symbol assembly and block framing
    // ------------------------------------------------------------------------

    logic        receiving;
    logic [4:0]  assembly;
    logic [2:0]  assembly_count;
    logic        received_valid;
    logic [5:0]  received;
    logic [10:0] remaining;
    logic [5:0]  block_data;
    logic [5:0]  block_index;
    logic        block_complete;
    logic [10:0] remaining_after;

    assign remaining_after = remaining - 11'(block_data);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving      <= 1'b0;
            assembly       <= '0;
            assembly_count <= '0;
            received_valid <= 1'b0;
            received       <= '0;
        end else begin
            received_valid <= 1'b0;
            if (abort) begin
                receiving      <= 1'b0;
                assembly_count <= '0;
            end else if (start) begin
                receiving      <= 1'b1;
                assembly_count <= '0;
            end else if (receiving && bit_valid) begin
                if (assembly_count == 3'd5) begin
                    received_valid <= 1'b1;
                    received       <= {bit_value, assembly};
                    assembly_count <= '0;
                end else begin
                    assembly_count <= assembly_count + 1'b1;
                end
                assembly <= {bit_value, assembly[4:1]};
            end
            if (block_complete && (remaining_after == 11'd0)) begin
                receiving <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Syndromes and message store
    // ------------------------------------------------------------------------

    logic [47:0] syndromes;
    logic        store;
    logic        store_blocked;
    logic        head_valid;
    logic [5:0]  head_data;
    logic        take;

    assign store          = received_valid && (block_index < block_data);
    assign block_complete = received_valid && (block_index == block_data + 6'd7);

    rs_syndrome u_syndrome (
        .clk          (clk),
        .rst_n        (rst_n),
        .symbol_valid (received_valid),
        .symbol       (received),
        .first        (block_index == 6'd0),
        .syndromes    (syndromes)
    );

    rs_symbol_buffer u_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (start || abort),
        .push         (store),
        .push_data    (received),
        .push_blocked (store_blocked),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .pop          (take)
    );

    // ------------------------------------------------------------------------
    // Decoding engine
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        SOLVE,
        SEARCH,
        OUTPUT
    } state_t;

    state_t      state;
    logic        solve_start;
    logic        solve_done;
    logic        solve_failed;
    logic [29:0] lambda;
    logic [23:0] omega;
    logic [3:0]  degree;
    logic        search_start;
    logic        search_done;
    logic        search_failed;
    logic [3:0]  error_valid;
    logic [23:0] error_position;
    logic [23:0] error_value;
    logic [5:0]  engine_data;
    logic [5:0]  output_index;
    logic [5:0]  correction;
    logic        overrun;

    rs_key_solver u_key_solver (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (solve_start),
        .syndromes (syndromes),
        .done      (solve_done),
        .failed    (solve_failed),
        .lambda    (lambda),
        .omega     (omega),
        .degree    (degree)
    );

    rs_error_search u_error_search (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (search_start),
        .lambda         (lambda),
        .omega          (omega),
        .degree         (degree),
        .block_length   (engine_data + 6'd8),
        .data_length    (engine_data),
        .done           (search_done),
        .failed         (search_failed),
        .error_valid    (error_valid),
        .error_position (error_position),
        .error_value    (error_value)
    );

    always_comb begin
        correction = '0;
        for (int e = 0; e < 4; e++) begin
            if (error_valid[e] && (error_position[6 * e +: 6] == output_index)) begin
                correction = correction | error_value[6 * e +: 6];
            end
        end
    end

    assign take = (state == OUTPUT) && head_valid;

    // A block is handed over one cycle after its last symbol, when the
    // syndromes hold it; the engine must be idle by then
    logic block_ready;

    assign overrun = (block_ready && (state != IDLE)) || store_blocked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining     <= '0;
            block_data    <= '0;
            block_index   <= '0;
            block_ready   <= 1'b0;
            state         <= IDLE;
            solve_start   <= 1'b0;
            search_start  <= 1'b0;
            engine_data   <= '0;
            output_index  <= '0;
            symbol_valid  <= 1'b0;
            symbol        <= '0;
            failed        <= 1'b0;
        end else begin
            solve_start  <= 1'b0;
            search_start <= 1'b0;
            symbol_valid <= 1'b0;
            failed       <= 1'b0;
            block_ready  <= 1'b0;

            if (abort) begin
                state <= IDLE;
            end else if (start) begin
                remaining     <= symbol_count;
                block_data    <= (symbol_count > 11'd55) ? 6'd55 : 6'(symbol_count);
                block_index   <= '0;
                state         <= IDLE;
            end else begin
                // Framing
                if (received_valid) begin
                    if (block_complete) begin
                        block_index <= '0;
                        remaining   <= remaining_after;
                        block_data  <= (remaining_after > 11'd55) ? 6'd55 : 6'(remaining_after);
                        block_ready <= 1'b1;
                        engine_data <= block_data;
                    end else begin
                        block_index <= block_index + 1'b1;
                    end
                end

                // Engine
                case (state)
                    IDLE: begin
                        if (block_ready) begin
                            solve_start <= 1'b1;
                            state       <= SOLVE;
                        end
                    end

                    SOLVE: begin
                        if (solve_done && solve_failed) begin
                            failed <= 1'b1;
                            state  <= IDLE;
                        end else if (solve_done) begin
                            search_start <= 1'b1;
                            state        <= SEARCH;
                        end
                    end

                    SEARCH: begin
                        if (search_done && search_failed) begin
                            failed <= 1'b1;
                            state  <= IDLE;
                        end else if (search_done) begin
                            output_index <= '0;
                            state        <= OUTPUT;
                        end
                    end

                    OUTPUT: begin
                        if (head_valid) begin
                            symbol_valid <= 1'b1;
                            symbol       <= head_data ^ correction;
                            output_index <= output_index + 1'b1;
                            if (output_index + 6'd1 == engine_data) begin
                                state <= IDLE;
                            end
                        end
                    end

                    default: state <= IDLE;
                endcase

                if (overrun) begin
                    failed <= 1'b1;
                end
            end
        end
    end

endmodule
