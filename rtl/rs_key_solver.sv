// ============================================================================
// rs_key_solver.sv : Berlekamp-Massey error locator and evaluator
// ============================================================================

module rs_key_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] syndromes,
    output logic        done,
    output logic        failed,
    output logic [29:0] lambda,
    output logic [23:0] omega,
    output logic [3:0]  degree
);

    typedef enum logic [2:0] {
        IDLE,
        DELTA,
        QUOTIENT,
        UPDATE,
        OMEGA
    } state_t;

    state_t     state;
    logic [5:0] rotate      [8];
    logic [5:0] window      [5];
    logic [5:0] locator     [5];
    logic [5:0] correction  [5];
    logic [5:0] discrepancy;
    logic [5:0] quotient;
    logic [5:0] last_inverse;
    logic [5:0] new_inverse;
    logic [3:0] length;
    logic [2:0] iteration;
    logic [1:0] omega_index;

    // ------------------------------------------------------------------------
    // Shared multipliers
    // ------------------------------------------------------------------------

    logic [5:0] operand_a [5];
    logic [5:0] operand_b [5];
    logic [5:0] product   [5];
    logic [5:0] product_sum;
    logic [5:0] discrepancy_inverse;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            if (state == UPDATE) begin
                operand_a[i] = quotient;
                operand_b[i] = correction[i];
            end else begin
                operand_a[i] = locator[i];
                operand_b[i] = window[i];
            end
        end
        if (state == QUOTIENT) begin
            operand_a[0] = discrepancy;
            operand_b[0] = last_inverse;
        end

        product_sum = '0;
        for (int i = 0; i < 5; i++) begin
            product_sum = product_sum ^ product[i];
        end
    end

    for (genvar i = 0; i < 5; i++) begin : g_multiply
        gf64_multiply u_multiply (
            .a       (operand_a[i]),
            .b       (operand_b[i]),
            .product (product[i])
        );
    end

    gf64_inverse u_inverse (
        .value   (discrepancy),
        .inverse (discrepancy_inverse)
    );

    // ------------------------------------------------------------------------
    // Iterations
    // ------------------------------------------------------------------------

    logic lengthen;

    assign lengthen = (discrepancy != 6'd0) && ({length, 1'b0} <= {2'b00, iteration});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            done         <= 1'b0;
            failed       <= 1'b0;
            discrepancy  <= '0;
            quotient     <= '0;
            last_inverse <= '0;
            new_inverse  <= '0;
            length       <= '0;
            iteration    <= '0;
            omega_index  <= '0;
            for (int i = 0; i < 8; i++) begin
                rotate[i] <= '0;
            end
            for (int i = 0; i < 5; i++) begin
                window[i]     <= '0;
                locator[i]    <= '0;
                correction[i] <= '0;
            end
        end else begin
            done <= 1'b0;

            case (state)
                // Window holds S(r+1-i) in slot i; rotate keeps S1..S8 in a ring
                IDLE: begin
                    if (start) begin
                        for (int i = 0; i < 7; i++) begin
                            rotate[i] <= syndromes[6 * (i + 1) +: 6];
                        end
                        rotate[7] <= syndromes[5:0];
                        window[0] <= syndromes[5:0];
                        for (int i = 1; i < 5; i++) begin
                            window[i] <= '0;
                        end
                        for (int i = 0; i < 5; i++) begin
                            locator[i]    <= (i == 0) ? 6'd1 : 6'd0;
                            correction[i] <= (i == 1) ? 6'd1 : 6'd0;
                        end
                        last_inverse <= 6'd1;
                        length       <= '0;
                        iteration    <= '0;
                        failed       <= 1'b0;
                        state        <= DELTA;
                    end
                end

                DELTA: begin
                    discrepancy <= product_sum;
                    state       <= QUOTIENT;
                end

                QUOTIENT: begin
                    quotient    <= product[0];
                    new_inverse <= discrepancy_inverse;
                    state       <= UPDATE;
                end

                UPDATE: begin
                    for (int i = 0; i < 5; i++) begin
                        locator[i] <= locator[i] ^ product[i];
                    end
                    correction[0] <= '0;
                    for (int i = 1; i < 5; i++) begin
                        correction[i] <= lengthen ? locator[i - 1] : correction[i - 1];
                    end
                    if (lengthen) begin
                        length       <= {1'b0, iteration} + 4'd1 - length;
                        last_inverse <= new_inverse;
                    end

                    // Restart the window at S1 for the evaluator
                    if (iteration == 3'd7) begin
                        window[0] <= rotate[0];
                        for (int i = 1; i < 5; i++) begin
                            window[i] <= '0;
                        end
                        omega_index <= '0;
                        state       <= OMEGA;
                    end else begin
                        window[0] <= rotate[0];
                        for (int i = 1; i < 5; i++) begin
                            window[i] <= window[i - 1];
                        end
                        iteration <= iteration + 1'b1;
                        state     <= DELTA;
                    end
                    for (int i = 0; i < 8; i++) begin
                        rotate[i] <= rotate[(i + 1) % 8];
                    end
                end

                // Omega(x) = S(x) Lambda(x) mod x^4, kept in the correction slots
                OMEGA: begin
                    correction[3'(omega_index)] <= product_sum;
                    window[0] <= rotate[0];
                    for (int i = 1; i < 5; i++) begin
                        window[i] <= window[i - 1];
                    end
                    for (int i = 0; i < 8; i++) begin
                        rotate[i] <= rotate[(i + 1) % 8];
                    end
                    omega_index <= omega_index + 1'b1;
                    if (omega_index == 2'd3) begin
                        failed <= length > 4'd4;
                        done   <= 1'b1;
                        state  <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign lambda = {locator[4], locator[3], locator[2], locator[1], locator[0]};
    assign omega  = {correction[3], correction[2], correction[1], correction[0]};
    assign degree = length;

endmodule
