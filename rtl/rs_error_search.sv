// ============================================================================
// rs_error_search.sv : Chien search and Forney error values
// ============================================================================

module rs_error_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [29:0] lambda,
    input  logic [23:0] omega,
    input  logic [3:0]  degree,
    input  logic [5:0]  block_length,
    input  logic [5:0]  data_length,
    output logic        done,
    output logic        failed,
    output logic [3:0]  error_valid,
    output logic [23:0] error_position,
    output logic [23:0] error_value
);

    // alpha^-1 to alpha^-5
    localparam logic [5:0] ALPHA_INVERSE [5] = '{
        6'b100001, 6'b110001, 6'b111001, 6'b111101, 6'b111111
    };

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        DRAIN
    } state_t;

    state_t     state;
    logic [5:0] locator_zero;
    logic [5:0] locator   [1:4];
    logic [5:0] evaluator [4];
    logic [5:0] position;
    logic [2:0] root_count;
    logic [2:0] stored_count;

    // ------------------------------------------------------------------------
    // Terms for the next power of alpha^-1
    // ------------------------------------------------------------------------

    logic [5:0] locator_next   [1:4];
    logic [5:0] evaluator_next [4];

    for (genvar i = 1; i <= 4; i++) begin : g_locator
        gf64_multiply u_step (
            .a       (locator[i]),
            .b       (ALPHA_INVERSE[i - 1]),
            .product (locator_next[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : g_evaluator
        gf64_multiply u_step (
            .a       (evaluator[i]),
            .b       (ALPHA_INVERSE[i]),
            .product (evaluator_next[i])
        );
    end

    // ------------------------------------------------------------------------
    // Root test and error value, x Omega(x) over x Lambda'(x)
    // ------------------------------------------------------------------------

    logic       root;
    logic       root_held;
    logic [5:0] odd_held;
    logic [5:0] numerator_held;
    logic [5:0] position_held;
    logic [5:0] odd_inverse;
    logic [5:0] value;

    assign root = (locator_zero ^ locator[1] ^ locator[2] ^ locator[3] ^ locator[4]) == 6'd0;

    gf64_inverse u_inverse (
        .value   (odd_held),
        .inverse (odd_inverse)
    );

    gf64_multiply u_value (
        .a       (numerator_held),
        .b       (odd_inverse),
        .product (value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            done           <= 1'b0;
            failed         <= 1'b0;
            locator_zero   <= '0;
            position       <= '0;
            root_count     <= '0;
            stored_count   <= '0;
            root_held      <= 1'b0;
            odd_held       <= '0;
            numerator_held <= '0;
            position_held  <= '0;
            error_valid    <= '0;
            error_position <= '0;
            error_value    <= '0;
            for (int i = 1; i <= 4; i++) begin
                locator[i] <= '0;
            end
            for (int i = 0; i < 4; i++) begin
                evaluator[i] <= '0;
            end
        end else begin
            done      <= 1'b0;
            root_held <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        locator_zero <= lambda[5:0];
                        for (int i = 1; i <= 4; i++) begin
                            locator[i] <= lambda[6 * i +: 6];
                        end
                        for (int i = 0; i < 4; i++) begin
                            evaluator[i] <= omega[6 * i +: 6];
                        end
                        position     <= block_length - 6'd1;
                        root_count   <= '0;
                        stored_count <= '0;
                        error_valid  <= '0;
                        failed       <= 1'b0;
                        state        <= SCAN;
                    end
                end

                // Position t of the block is the power n - 1 - t
                SCAN: begin
                    root_held      <= root;
                    odd_held       <= locator[1] ^ locator[3];
                    numerator_held <= evaluator[0] ^ evaluator[1] ^ evaluator[2] ^ evaluator[3];
                    position_held  <= position;
                    for (int i = 1; i <= 4; i++) begin
                        locator[i] <= locator_next[i];
                    end
                    for (int i = 0; i < 4; i++) begin
                        evaluator[i] <= evaluator_next[i];
                    end
                    position <= position - 6'd1;
                    if (position == 6'd0) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    done  <= 1'b1;
                    state <= IDLE;
                    if (root_held ? ({1'b0, root_count} + 4'd1 != degree) : ({1'b0, root_count} != degree)) begin
                        failed <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase

            // Roots in parity positions count but need no correction
            if (root_held) begin
                if (root_count != 3'd7) begin
                    root_count <= root_count + 1'b1;
                end
                if (odd_held == 6'd0) begin
                    failed <= 1'b1;
                end

                // Write each slot at a constant offset. A write at a computed
                // offset is elaborated into a select with a negative base,
                // which the simulator misreads in the elaborated netlist.
                if ((position_held < data_length) && (stored_count < 3'd4)) begin
                    for (int e = 0; e < 4; e++) begin
                        if (stored_count[1:0] == 2'(e)) begin
                            error_valid[e]             <= 1'b1;
                            error_position[6 * e +: 6] <= position_held;
                            error_value[6 * e +: 6]    <= value;
                        end
                    end
                    stored_count <= stored_count + 1'b1;
                end
            end
        end
    end

endmodule
