// ============================================================================
// despreader.sv : chip sample selection and symbol correlation
// ============================================================================

module despreader (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               running,
    input  logic               data_mode,

    // Start of the next window
    input  logic               base_ready,
    input  logic [31:0]        base_word,
    input  logic [3:0]         base_position,
    output logic               window_start,

    // Derotated samples
    input  logic               sample_valid,
    input  logic [31:0]        sample_word,
    input  logic [59:0]        sample_i,
    input  logic [59:0]        sample_q,

    // Chip signs
    input  logic [253:0]       code,
    input  logic [7:0]         chips_current,
    input  logic [1:0]         chips_next,

    // Sums of a whole symbol or of one data half
    output logic               result_valid,
    output logic signed [12:0] result_i,
    output logic signed [12:0] result_q,
    output logic               result_half
);

    // ------------------------------------------------------------------------
    // Chip pointer
    // ------------------------------------------------------------------------

    logic        in_window;
    logic [31:0] point_word;
    logic [3:0]  point_position;
    logic [6:0]  point_index;
    logic [6:0]  point_index_next;

    logic        hit_point;
    logic        hit_base;
    logic        a_hit;
    logic [3:0]  a_position;
    logic [6:0]  a_index;
    logic [6:0]  a_index_plus;
    logic [6:0]  last_index;
    logic        a_last;
    logic        a_end;
    logic        b_same;
    logic        b_base;
    logic        b_hit;
    logic [3:0]  b_position;
    logic [6:0]  b_index;
    logic        b_last;
    logic        b_end;
    logic [31:0] word_after;

    assign hit_point    = sample_word == point_word;
    assign hit_base     = sample_word == base_word;
    assign a_hit        = running && !clear && sample_valid && (in_window ? hit_point : (base_ready && hit_base));
    assign a_position   = in_window ? point_position : base_position;
    assign a_index      = in_window ? point_index : 7'd0;
    assign a_index_plus = in_window ? point_index_next : 7'd1;
    assign last_index   = data_mode ? 7'd15 : 7'd126;
    assign a_last       = in_window && (point_index == last_index);

    // A second chip in the word is either the next of this window or the
    // first of the next window, never further than nine samples on
    assign b_same       = !a_last && (a_position <= 4'd1);
    assign b_base       = a_last && base_ready && hit_base;
    assign b_hit        = a_hit && (b_same || b_base);
    assign b_position   = b_same ? (a_position + 4'd8) : base_position;
    assign b_index      = b_same ? a_index_plus : 7'd0;
    assign b_last       = b_same && (a_index_plus == last_index);

    assign a_end        = data_mode ? (a_index[2:0] == 3'd7) : (a_index == 7'd126);
    assign b_end        = data_mode ? (b_index[2:0] == 3'd7) : (b_index == 7'd126);
    assign window_start = a_hit && (!in_window || b_base);
    assign word_after   = sample_word + 32'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_window        <= 1'b0;
            point_word       <= '0;
            point_position   <= '0;
            point_index      <= '0;
            point_index_next <= '0;
        end else if (clear) begin
            in_window <= 1'b0;
        end else if (a_hit) begin
            if (b_hit && b_base) begin
                in_window        <= 1'b1;
                point_word       <= word_after;
                point_position   <= b_position - 4'd2;
                point_index      <= 7'd1;
                point_index_next <= 7'd2;
            end else if (b_hit && b_last) begin
                in_window <= 1'b0;
            end else if (b_hit) begin
                in_window        <= 1'b1;
                point_word       <= word_after;
                point_position   <= b_position - 4'd2;
                point_index      <= a_index_plus + 7'd1;
                point_index_next <= a_index_plus + 7'd2;
            end else if (a_last) begin
                in_window <= 1'b0;
            end else begin
                in_window        <= 1'b1;
                point_word       <= word_after;
                point_position   <= a_position - 4'd2;
                point_index      <= a_index_plus;
                point_index_next <= a_index_plus + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample and chip selection
    // ------------------------------------------------------------------------

    logic [257:0] code_padded;
    logic [3:0]   code_window;
    logic [1:0]   code_point;
    logic [1:0]   code_point_next;
    logic [1:0]   code_a;
    logic [1:0]   code_b;
    logic         scrambler_a;
    logic         scrambler_b;
    logic [1:0]   chip_a;
    logic [1:0]   chip_b;
    logic [5:0]   a_sample_i;
    logic [5:0]   a_sample_q;
    logic [5:0]   b_sample_i;
    logic [5:0]   b_sample_q;

    // One selection gives the chip at the pointer and the one after it
    assign code_padded     = {4'b0000, code};
    assign code_window     = code_padded[2 * point_index +: 4];
    assign code_point      = code_window[1:0];
    assign code_point_next = code_window[3:2];

    always_comb begin
        if (in_window) begin
            code_a      = code_point;
            scrambler_a = chips_current[point_index[2:0]];
        end else begin
            code_a      = code[1:0];
            scrambler_a = chips_next[0];
        end

        if (b_same && in_window) begin
            code_b      = code_point_next;
            scrambler_b = chips_current[point_index_next[2:0]];
        end else if (b_same) begin
            code_b      = code[3:2];
            scrambler_b = chips_next[1];
        end else begin
            code_b      = code[1:0];
            scrambler_b = chips_next[0];
        end
    end

    // Chip as {negative, non-zero}; code 10 reads as zero
    assign chip_a = data_mode ? {scrambler_a, 1'b1} : {code_a[1] & code_a[0], code_a[0]};
    assign chip_b = data_mode ? {scrambler_b, 1'b1} : {code_b[1] & code_b[0], code_b[0]};

    always_comb begin
        a_sample_i = sample_i[5:0];
        a_sample_q = sample_q[5:0];
        for (int k = 1; k < 10; k++) begin
            if (a_position == 4'(k)) begin
                a_sample_i = sample_i[6 * k +: 6];
                a_sample_q = sample_q[6 * k +: 6];
            end
        end

        b_sample_i = sample_i[59:54];
        b_sample_q = sample_q[59:54];
        for (int k = 7; k < 9; k++) begin
            if (b_position == 4'(k)) begin
                b_sample_i = sample_i[6 * k +: 6];
                b_sample_q = sample_q[6 * k +: 6];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1 register
    // ------------------------------------------------------------------------

    logic              s1_a_valid;
    logic signed [5:0] s1_a_i;
    logic signed [5:0] s1_a_q;
    logic [1:0]        s1_a_chip;
    logic              s1_a_end;
    logic              s1_b_valid;
    logic signed [5:0] s1_b_i;
    logic signed [5:0] s1_b_q;
    logic [1:0]        s1_b_chip;
    logic              s1_b_end;
    logic              s1_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_a_valid <= 1'b0;
            s1_b_valid <= 1'b0;
            s1_a_end   <= 1'b0;
            s1_b_end   <= 1'b0;
            s1_a_chip  <= '0;
            s1_b_chip  <= '0;
            s1_half    <= 1'b0;
        end else begin
            s1_a_valid <= a_hit;
            s1_b_valid <= b_hit;
            s1_a_end   <= a_end;
            s1_b_end   <= b_end;
            s1_a_chip  <= chip_a;
            s1_b_chip  <= chip_b;
            s1_half    <= (a_hit && a_end) ? a_index[3] : b_index[3];
        end
    end

    // Sample values are qualified by the valid bits
    always_ff @(posedge clk) begin
        s1_a_i <= a_sample_i;
        s1_a_q <= a_sample_q;
        s1_b_i <= b_sample_i;
        s1_b_q <= b_sample_q;
    end

    // ------------------------------------------------------------------------
    // Stage 2 accumulation
    // ------------------------------------------------------------------------

    logic signed [12:0] sum_i;
    logic signed [12:0] sum_q;
    logic signed [6:0]  product_a_i;
    logic signed [6:0]  product_a_q;
    logic signed [6:0]  product_b_i;
    logic signed [6:0]  product_b_q;
    logic signed [12:0] partial_i;
    logic signed [12:0] partial_q;
    logic signed [12:0] total_i;
    logic signed [12:0] total_q;

    always_comb begin
        product_a_i = 7'sd0;
        product_a_q = 7'sd0;
        product_b_i = 7'sd0;
        product_b_q = 7'sd0;
        if (s1_a_valid && s1_a_chip[0]) begin
            product_a_i = s1_a_chip[1] ? -7'(s1_a_i) : 7'(s1_a_i);
            product_a_q = s1_a_chip[1] ? -7'(s1_a_q) : 7'(s1_a_q);
        end
        if (s1_b_valid && s1_b_chip[0]) begin
            product_b_i = s1_b_chip[1] ? -7'(s1_b_i) : 7'(s1_b_i);
            product_b_q = s1_b_chip[1] ? -7'(s1_b_q) : 7'(s1_b_q);
        end
    end

    assign partial_i = sum_i + 13'(product_a_i);
    assign partial_q = sum_q + 13'(product_a_q);
    assign total_i   = partial_i + 13'(product_b_i);
    assign total_q   = partial_q + 13'(product_b_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i        <= '0;
            sum_q        <= '0;
            result_valid <= 1'b0;
            result_i     <= '0;
            result_q     <= '0;
            result_half  <= 1'b0;
        end else if (clear) begin
            sum_i        <= '0;
            sum_q        <= '0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= 1'b0;
            if (s1_a_valid && s1_a_end) begin
                result_valid <= 1'b1;
                result_i     <= partial_i;
                result_q     <= partial_q;
                result_half  <= s1_half;
                sum_i        <= 13'(product_b_i);
                sum_q        <= 13'(product_b_q);
            end else if (s1_b_valid && s1_b_end) begin
                result_valid <= 1'b1;
                result_i     <= total_i;
                result_q     <= total_q;
                result_half  <= s1_half;
                sum_i        <= '0;
                sum_q        <= '0;
            end else begin
                sum_i <= total_i;
                sum_q <= total_q;
            end
        end
    end

endmodule
