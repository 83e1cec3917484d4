// ============================================================================
// decoder_sfd_detect.sv : symbol decisions, SFD match, carrier tracking
// ============================================================================

module decoder_sfd_detect (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               active,

    // Despread symbols
    input  logic               result_valid,
    input  logic signed [12:0] result_i,
    input  logic signed [12:0] result_q,

    // Configuration
    input  logic [31:0]        sfd_pattern,
    input  logic [3:0]         sfd_length,
    input  logic [7:0]         sfd_timeout,
    input  logic               carrier_tracking,
    input  logic [3:0]         tracking_step,

    // Word at which a change made on the first symbol applies, W0 plus
    // 1016 (s0 + 3) / 10 as quotient and remainder
    input  logic [31:0]        word0,
    input  logic               adjust_load,
    input  logic [21:0]        adjust_quotient,
    input  logic [3:0]         adjust_remainder,

    // Decisions
    output logic               decision_valid,
    output logic               matched,
    output logic               timed_out,
    output logic               reference_negative_i,
    output logic               reference_negative_q,

    // Carrier loop
    output logic               frequency_adjust,
    output logic signed [15:0] frequency_adjust_delta,
    output logic [31:0]        frequency_adjust_word
);

    typedef enum logic [2:0] {
        IDLE,
        CHECK,
        MULTIPLY,
        RESOLVE,
        DECIDE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Reference, kept as a despread symbol and a sign: R = -stored if flip
    // ------------------------------------------------------------------------

    logic               have_reference;
    logic signed [12:0] stored_i;
    logic signed [12:0] stored_q;
    logic               flip;
    logic [13:0]        reference_magnitude;
    logic [13:0]        magnitude;
    logic [1:0]         decision;

    // The despreader holds a symbol's sum for a whole symbol, longer than
    // the decision takes, so it is used in place
    assign magnitude = 14'(result_i[12] ? -result_i : result_i)
                     + 14'(result_q[12] ? -result_q : result_q);

    assign reference_negative_i = flip ? (!stored_i[12] && (stored_i != '0)) : stored_i[12];
    assign reference_negative_q = flip ? (!stored_q[12] && (stored_q != '0)) : stored_q[12];

    // ------------------------------------------------------------------------
    // Serial products Re(D conj S) and Im(D conj S) over the bits of the
    // stored S, LSB first. Only the top of each product is kept; the bits
    // shifted out go into sticky flags, enough for the sign and zero tests.
    // ------------------------------------------------------------------------

    logic [3:0]         bit_count;
    logic [15:0]        stored_i_wide;
    logic [15:0]        stored_q_wide;
    logic               bit_i;
    logic               bit_q;
    logic signed [13:0] term_real;
    logic signed [13:0] term_imag;
    logic signed [13:0] term_real_held;
    logic signed [13:0] term_imag_held;
    logic               term_last;
    logic signed [15:0] sum_real;
    logic signed [15:0] sum_imag;
    logic signed [15:0] product_real;
    logic signed [15:0] product_imag;
    logic               sticky_real;
    logic               sticky_imag;

    assign stored_i_wide = 16'(stored_i);
    assign stored_q_wide = 16'(stored_q);
    assign bit_i         = stored_i_wide[bit_count];
    assign bit_q         = stored_q_wide[bit_count];
    assign term_real = (bit_i ? 14'(result_i) : 14'sd0) + (bit_q ? 14'(result_q) : 14'sd0);
    assign term_imag = (bit_i ? 14'(result_q) : 14'sd0) - (bit_q ? 14'(result_i) : 14'sd0);

    // The sign bit of S has negative weight
    assign sum_real = product_real + (16'(term_real_held) ^ {16{term_last}}) + 16'(term_last);
    assign sum_imag = product_imag + (16'(term_imag_held) ^ {16{term_last}}) + 16'(term_last);

    logic real_negative;
    logic real_zero;
    logic imag_zero;
    logic positive;
    logic error_positive;

    assign real_negative  = product_real[15];
    assign real_zero      = (product_real == '0) && !sticky_real;
    assign imag_zero      = (product_imag == '0) && !sticky_imag;
    assign positive       = flip ? (real_negative || real_zero) : !real_negative;
    assign error_positive = !(product_imag[15] ^ flip ^ !positive);

    // ------------------------------------------------------------------------
    // SFD match: bit i is set when the last i + 1 decisions equal chips 0..i
    // ------------------------------------------------------------------------

    logic [4:0]  length_chips;
    logic [15:0] partial;
    logic [15:0] partial_next;
    logic [8:0]  decision_count;
    logic [8:0]  count_next;
    logic [8:0]  timeout_symbols;

    assign length_chips    = (sfd_length == 4'd0) ? 5'd16 : {1'b0, sfd_length};
    assign count_next      = (decision_count == 9'h1FF) ? decision_count : decision_count + 1'b1;
    assign timeout_symbols = (sfd_timeout == 8'd0) ? 9'd1 : {1'b0, sfd_timeout};

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            logic [1:0] chip;
            chip = sfd_pattern[2 * i +: 2];
            if (chip == 2'b10) begin
                chip = 2'b00;
            end
            partial_next[i] = ((i == 0) || partial[(i + 15) % 16]) && (decision == chip);
        end
    end

    // ------------------------------------------------------------------------
    // Frequency change word, W0 + ceil(1016 (s + 3) / 10) with the fraction
    // in tenths; a symbol moves it by 101 or 102
    // ------------------------------------------------------------------------

    logic [3:0]        adjust_fraction;
    logic [3:0]        fraction_next;
    logic [6:0]        adjust_step;
    logic signed [4:0] delta;
    logic [31:0]       word_sum;

    assign fraction_next = (adjust_fraction >= 4'd4) ? adjust_fraction - 4'd4 : adjust_fraction + 4'd6;
    assign adjust_step   = ((adjust_fraction == 4'd0) || (adjust_fraction >= 4'd5)) ? 7'd102 : 7'd101;

    // One adder for the load and the symbol steps, which never meet
    assign word_sum = frequency_adjust_word
                    + (adjust_load ? 32'(adjust_quotient) : 32'(adjust_step))
                    + 32'(adjust_load && (adjust_remainder != 4'd0));

    assign frequency_adjust_delta = 16'(delta);

    // ------------------------------------------------------------------------
    // Decision sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                 <= IDLE;
            have_reference        <= 1'b0;
            stored_i              <= '0;
            stored_q              <= '0;
            flip                  <= 1'b0;
            reference_magnitude   <= '0;
            decision              <= '0;
            bit_count             <= '0;
            term_last             <= 1'b0;
            term_real_held        <= '0;
            term_imag_held        <= '0;
            product_real          <= '0;
            product_imag          <= '0;
            sticky_real           <= 1'b0;
            sticky_imag           <= 1'b0;
            partial               <= '0;
            decision_count        <= '0;
            decision_valid        <= 1'b0;
            matched               <= 1'b0;
            timed_out             <= 1'b0;
            adjust_fraction       <= '0;
            frequency_adjust      <= 1'b0;
            delta                 <= '0;
            frequency_adjust_word <= '0;
        end else if (clear) begin
            state                 <= IDLE;
            have_reference        <= 1'b0;
            flip                  <= 1'b0;
            partial               <= '0;
            decision_count        <= '0;
            decision_valid        <= 1'b0;
            matched               <= 1'b0;
            timed_out             <= 1'b0;
            frequency_adjust      <= 1'b0;
            frequency_adjust_word <= word0;
        end else begin
            decision_valid   <= 1'b0;
            matched          <= 1'b0;
            timed_out        <= 1'b0;
            frequency_adjust <= 1'b0;

            if (adjust_load) begin
                frequency_adjust_word <= word_sum;
                adjust_fraction       <= adjust_remainder;
            end

            case (state)
                IDLE: begin
                    if (active && result_valid) begin
                        state <= CHECK;
                    end
                end

                // |D| below half the first symbol's magnitude decides 0
                CHECK: begin
                    if (!have_reference) begin
                        have_reference      <= 1'b1;
                        stored_i            <= result_i;
                        stored_q            <= result_q;
                        flip                <= 1'b0;
                        reference_magnitude <= magnitude;
                        decision            <= 2'b01;
                        state               <= DECIDE;
                    end else if ({magnitude, 1'b0} < {1'b0, reference_magnitude}) begin
                        decision <= 2'b00;
                        state    <= DECIDE;
                    end else begin
                        bit_count   <= '0;
                        sticky_real <= 1'b0;
                        sticky_imag <= 1'b0;
                        state       <= MULTIPLY;
                    end
                end

                // Terms are registered a cycle ahead of the accumulation
                MULTIPLY: begin
                    term_real_held <= term_real;
                    term_imag_held <= term_imag;
                    term_last      <= bit_count == 4'd12;
                    bit_count      <= bit_count + 1'b1;
                    if (bit_count == 4'd0) begin
                        product_real <= '0;
                        product_imag <= '0;
                    end else if (bit_count == 4'd13) begin
                        product_real <= sum_real;
                        product_imag <= sum_imag;
                        state        <= RESOLVE;
                    end else begin
                        product_real <= sum_real >>> 1;
                        product_imag <= sum_imag >>> 1;
                        sticky_real  <= sticky_real | sum_real[0];
                        sticky_imag  <= sticky_imag | sum_imag[0];
                    end
                end

                // e = z Im(D conj R), with R as it was before this symbol
                RESOLVE: begin
                    decision <= positive ? 2'b01 : 2'b11;
                    stored_i <= result_i;
                    stored_q <= result_q;
                    flip     <= !positive;
                    if (carrier_tracking && !imag_zero) begin
                        frequency_adjust <= 1'b1;
                        delta            <= error_positive ? 5'(tracking_step) : -5'(tracking_step);
                    end
                    state <= DECIDE;
                end

                DECIDE: begin
                    partial        <= partial_next;
                    decision_count <= count_next;
                    decision_valid <= 1'b1;
                    if (partial_next[4'(length_chips - 5'd1)]) begin
                        matched <= 1'b1;
                    end else if (count_next >= timeout_symbols) begin
                        timed_out <= 1'b1;
                    end
                    frequency_adjust_word <= word_sum;
                    adjust_fraction       <= fraction_next;
                    state                 <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
