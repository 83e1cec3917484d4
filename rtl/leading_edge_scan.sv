// ============================================================================
// leading_edge_scan.sv : one read pass of tap magnitudes
// ============================================================================

// A pass reads taps scan_first to scan_last, wrapping at 1016, and judges each
// against the window of window_length taps from window_start. The hit is the
// first window tap above the threshold, or else the last tap of the window.

module leading_edge_scan (
    input  logic         clk,
    input  logic         rst_n,

    // Pass set-up, sampled with scan_start
    input  logic         scan_start,
    input  logic [7:0]   scan_base,
    input  logic [9:0]   scan_count,
    input  logic [9:0]   scan_first,
    input  logic [9:0]   scan_last,
    input  logic [9:0]   window_start,
    input  logic [9:0]   window_length,
    input  logic [21:0]  threshold,

    // Bank read bus
    output logic         bank_read_enable,
    output logic [7:0]   bank_read_address,
    input  logic [319:0] bank_read_data,

    // Results
    output logic         scan_done,
    output logic [9:0]   peak_tap,
    output logic [16:0]  peak_magnitude,
    output logic [23:0]  window_sum,
    output logic [9:0]   hit_tap,
    output logic [16:0]  hit_magnitude,
    output logic [16:0]  hit_previous
);

    localparam int LANES = 10;
    localparam logic [10:0] TAPS = 11'd1016;
    localparam logic [6:0] LAST_ADDRESS = 7'd101;

    typedef struct packed {
        logic [16:0] magnitude;
        logic [3:0]  lane;
    } candidate_t;

    function automatic candidate_t larger(input candidate_t low, input candidate_t high);
        return (high.magnitude > low.magnitude) ? high : low;
    endfunction

    // Pass set-up
    logic [7:0]  base;
    logic [9:0]  count;
    logic [9:0]  first;
    logic [9:0]  last;
    logic [9:0]  start;
    logic [9:0]  length;
    logic [10:0] length_last;
    logic [10:0] length_wrapped;
    logic [10:0] length_last_wrapped;
    logic [16:0] threshold_low;
    logic        threshold_high;
    logic [1:0]  setup;
    logic [6:0]  first_address;
    logic [6:0]  last_address;

    always_ff @(posedge clk) begin
        if (scan_start) begin
            base <= scan_base;
            count <= scan_count;
            first <= scan_first;
            last <= scan_last;
            start <= window_start;
            length <= window_length;
            length_last <= 11'(window_length) - 11'd1;
            length_wrapped <= 11'(window_length) + TAPS;
            length_last_wrapped <= 11'(window_length) + TAPS - 11'd1;
            threshold_low <= threshold[16:0];
            threshold_high <= |threshold[21:17];
        end
    end

    // Tap to address is x / 10, exact as (x * 205) >> 11 up to 1028
    always_ff @(posedge clk) begin
        if (setup == 2'd1) begin
            first_address <= 7'((18'(first) * 18'd205) >> 11);
            last_address <= 7'((18'(last) * 18'd205) >> 11);
        end
    end

    // Read issue
    logic [6:0] issue_address;
    logic [9:0] issue_tap_base;
    logic       issue_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup <= 2'd0;
            bank_read_enable <= 1'b0;
            bank_read_address <= 8'd0;
            issue_address <= 7'd0;
            issue_tap_base <= 10'd0;
            issue_last <= 1'b0;
        end else if (scan_start) begin
            setup <= 2'd1;
            bank_read_enable <= 1'b0;
        end else if (setup == 2'd1) begin
            setup <= 2'd2;
        end else if (setup == 2'd2) begin
            setup <= 2'd0;
            bank_read_enable <= 1'b1;
            bank_read_address <= base + 8'(first_address);
            issue_address <= first_address;
            issue_tap_base <= 10'({first_address, 3'b000}) + 10'({first_address, 1'b0});
            issue_last <= (first_address == last_address);
        end else if (bank_read_enable) begin
            if (issue_last) begin
                bank_read_enable <= 1'b0;
            end else if (issue_address == LAST_ADDRESS) begin
                bank_read_address <= base;
                issue_address <= 7'd0;
                issue_tap_base <= 10'd0;
                issue_last <= (last_address == 7'd0);
            end else begin
                bank_read_address <= bank_read_address + 8'd1;
                issue_address <= issue_address + 7'd1;
                issue_tap_base <= issue_tap_base + 10'd10;
                issue_last <= (last_address == issue_address + 7'd1);
            end
        end
    end

    // Stage A: word offset in the window
    logic        a_valid;
    logic        a_last;
    logic [9:0]  a_tap_base;
    logic [9:0]  a_offset_base;
    logic [10:0] offset_difference;

    assign offset_difference = {1'b0, issue_tap_base} - {1'b0, start};

    always_ff @(posedge clk) begin
        a_tap_base <= issue_tap_base;
        a_offset_base <= offset_difference[10] ? 10'(offset_difference + TAPS) : offset_difference[9:0];
    end

    // Stage A2: aligned with the read data
    logic       a2_valid;
    logic       a2_last;
    logic [9:0] a2_tap_base;
    logic [9:0] a2_offset_base;

    always_ff @(posedge clk) begin
        a2_tap_base <= a_tap_base;
        a2_offset_base <= a_offset_base;
    end

    // Stage B: magnitudes and window membership. A lane offset past the end
    // of the CIR is compared without folding it back by 1016, against the
    // window bounds moved up by the same amount.
    logic        b_valid;
    logic        b_last;
    logic [9:0]  b_tap_base;
    logic [16:0] b_magnitude [LANES];
    logic        b_present [LANES];
    logic        b_inside [LANES];
    logic        b_final [LANES];

    logic [16:0] magnitude [LANES];
    logic [10:0] lane_offset [LANES];
    logic        present [LANES];

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            logic [15:0] in_phase;
            logic [15:0] quadrature;
            in_phase = bank_read_data[32*j +: 16];
            quadrature = bank_read_data[32*j + 16 +: 16];
            magnitude[j] = 17'(in_phase ^ {16{in_phase[15]}}) + 17'(quadrature ^ {16{quadrature[15]}})
                           + 17'(in_phase[15]) + 17'(quadrature[15]);
            lane_offset[j] = 11'(a2_offset_base) + 11'(j);
            present[j] = (11'(a2_tap_base) + 11'(j)) < 11'(count);
        end
    end

    always_ff @(posedge clk) begin
        b_tap_base <= a2_tap_base;
        for (int j = 0; j < LANES; j++) begin
            b_magnitude[j] <= magnitude[j];
            b_present[j] <= present[j];
            b_inside[j] <= present[j] && ((lane_offset[j] < 11'(length))
                           || ((lane_offset[j] >= TAPS) && (lane_offset[j] < length_wrapped)));
            b_final[j] <= present[j] && ((lane_offset[j] == length_last) || (lane_offset[j] == length_last_wrapped));
        end
    end

    // Stage C: three candidates, two half sums, the word's first hit
    logic        c_valid;
    logic        c_last;
    logic [9:0]  c_tap_base;
    candidate_t  c_best [3];
    logic [19:0] c_half_sum [2];
    logic        c_hit;
    logic [3:0]  c_hit_lane;
    logic [16:0] c_hit_magnitude;
    logic [16:0] c_hit_previous;
    logic [16:0] previous_last;

    logic [16:0] masked [LANES];
    candidate_t  lane_candidate [LANES];
    logic        candidate [LANES];
    logic        word_hit;
    logic [3:0]  word_hit_lane;
    logic [16:0] word_hit_magnitude;
    logic [16:0] word_hit_previous;
    logic [16:0] word_last_magnitude;

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            masked[j] = b_inside[j] ? b_magnitude[j] : 17'd0;
            lane_candidate[j] = {masked[j], 4'(j)};
            candidate[j] = b_inside[j] && (b_final[j] || (!threshold_high && (b_magnitude[j] > threshold_low)));
        end

        // Lowest candidate lane, taken last
        word_hit = 1'b0;
        word_hit_lane = 4'd0;
        word_hit_magnitude = b_magnitude[0];
        word_hit_previous = previous_last;
        for (int j = LANES - 1; j >= 1; j--) begin
            if (candidate[j]) begin
                word_hit = 1'b1;
                word_hit_lane = 4'(j);
                word_hit_magnitude = b_magnitude[j];
                word_hit_previous = b_magnitude[j - 1];
            end
        end
        if (candidate[0]) begin
            word_hit = 1'b1;
            word_hit_lane = 4'd0;
            word_hit_magnitude = b_magnitude[0];
            word_hit_previous = previous_last;
        end

        word_last_magnitude = b_magnitude[0];
        for (int j = 1; j < LANES; j++) begin
            if (b_present[j]) begin
                word_last_magnitude = b_magnitude[j];
            end
        end
    end

    always_ff @(posedge clk) begin
        c_tap_base <= b_tap_base;
        c_best[0] <= larger(larger(lane_candidate[0], lane_candidate[1]), larger(lane_candidate[2], lane_candidate[3]));
        c_best[1] <= larger(larger(lane_candidate[4], lane_candidate[5]), larger(lane_candidate[6], lane_candidate[7]));
        c_best[2] <= larger(lane_candidate[8], lane_candidate[9]);
        c_half_sum[0] <= 20'(masked[0]) + 20'(masked[1]) + 20'(masked[2]) + 20'(masked[3]) + 20'(masked[4]);
        c_half_sum[1] <= 20'(masked[5]) + 20'(masked[6]) + 20'(masked[7]) + 20'(masked[8]) + 20'(masked[9]);
        c_hit_lane <= word_hit_lane;
        c_hit_magnitude <= word_hit_magnitude;
        c_hit_previous <= word_hit_previous;
        if (b_valid) begin
            previous_last <= word_last_magnitude;
        end
    end

    // Stage D: word peak, window sum, first hit of the pass
    logic        d_valid;
    logic        d_last;
    logic [9:0]  d_tap_base;
    candidate_t  d_best;
    logic        found;

    always_ff @(posedge clk) begin
        d_tap_base <= c_tap_base;
        d_best <= larger(larger(c_best[0], c_best[1]), c_best[2]);
    end

    // Pipeline control, first hit, window sum and running peak
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_last <= 1'b0;
            a2_valid <= 1'b0;
            a2_last <= 1'b0;
            b_valid <= 1'b0;
            b_last <= 1'b0;
            c_valid <= 1'b0;
            c_last <= 1'b0;
            c_hit <= 1'b0;
            d_valid <= 1'b0;
            d_last <= 1'b0;
            found <= 1'b0;
            scan_done <= 1'b0;
            peak_tap <= 10'd0;
            peak_magnitude <= 17'd0;
            window_sum <= 24'd0;
            hit_tap <= 10'd0;
            hit_magnitude <= 17'd0;
            hit_previous <= 17'd0;
        end else if (scan_start) begin
            a_valid <= 1'b0;
            a2_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
            found <= 1'b0;
            scan_done <= 1'b0;
            peak_tap <= 10'd0;
            peak_magnitude <= 17'd0;
            window_sum <= 24'd0;
        end else begin
            a_valid <= bank_read_enable;
            a_last <= issue_last;
            a2_valid <= a_valid;
            a2_last <= a_last;
            b_valid <= a2_valid;
            b_last <= a2_last;
            c_valid <= b_valid;
            c_last <= b_last;
            c_hit <= word_hit;
            d_valid <= c_valid;
            d_last <= c_last;
            scan_done <= d_valid && d_last;

            if (c_valid) begin
                window_sum <= window_sum + 24'(c_half_sum[0]) + 24'(c_half_sum[1]);
                if (c_hit && !found) begin
                    found <= 1'b1;
                    hit_tap <= c_tap_base + 10'(c_hit_lane);
                    hit_magnitude <= c_hit_magnitude;
                    hit_previous <= c_hit_previous;
                end
            end

            if (d_valid && (d_best.magnitude > peak_magnitude)) begin
                peak_magnitude <= d_best.magnitude;
                peak_tap <= d_tap_base + 10'(d_best.lane);
            end
        end
    end

endmodule
