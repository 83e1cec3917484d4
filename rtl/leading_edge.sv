// ============================================================================
// leading_edge.sv : peak, noise floor, first path and interpolation
// ============================================================================

module leading_edge #(
    parameter int LANES = 64
) (
    input  logic         clk,
    input  logic         rst_n,

    // Staged configuration
    input  logic         config_load,
    input  logic [7:0]   staged_detection_multiplier,
    input  logic [7:0]   staged_detection_first_path_multiplier,
    input  logic [15:0]  staged_detection_floor,
    input  logic [7:0]   staged_sts_ratio,
    input  logic [7:0]   staged_sts_tolerance,
    input  logic [16:0]  staged_sts_minimum,

    // Sequencer
    input  logic         edge_start_cir,
    input  logic         edge_start_lags,
    input  logic         edge_start_divide,
    input  logic         reception_stop,
    output logic         edge_done,
    output logic         edge_detected,
    output logic [9:0]   edge_peak_tap,
    output logic [9:0]   edge_first_tap,
    output logic [16:0]  edge_peak_magnitude,
    output logic [16:0]  edge_noise,
    output logic [6:0]   edge_lag_first,
    output logic [16:0]  edge_lag_peak_magnitude,
    output logic         edge_sts_ok,
    output logic [7:0]   edge_fraction,

    // Bank read bus
    output logic         bank_read_enable,
    output logic [7:0]   bank_read_address,
    input  logic [319:0] bank_read_data
);

    localparam logic [7:0] CIR_BASE = 8'd128;
    localparam logic [7:0] LAG_BASE = 8'd230;
    localparam logic [9:0] TAPS = 10'd1016;
    localparam logic [9:0] LAG_COUNT = 10'(LANES);
    localparam logic [6:0] LAG_CENTRE = 7'(LANES / 2);

    typedef enum logic [4:0] {
        IDLE,
        CIR_PEAK,
        CIR_PEAK_WAIT,
        CIR_NOISE,
        CIR_NOISE_WAIT,
        CIR_PRODUCT,
        CIR_THRESHOLD,
        CIR_SEARCH,
        CIR_SEARCH_WAIT,
        LAG_PEAK,
        LAG_PEAK_WAIT,
        LAG_PRODUCT,
        LAG_THRESHOLD,
        LAG_SEARCH,
        LAG_SEARCH_WAIT,
        LAG_CHECK,
        DIVIDE,
        DIVIDE_WAIT,
        FINISH
    } phase_t;

    phase_t phase;

    // Working copy
    logic [7:0]  cfg_detection_multiplier;
    logic [7:0]  cfg_detection_first_path_multiplier;
    logic [15:0] cfg_detection_floor;
    logic [7:0]  cfg_sts_ratio;
    logic [7:0]  cfg_sts_tolerance;
    logic [16:0] cfg_sts_minimum;

    config_copy #(
        .WIDTH       (65),
        .RESET_VALUE ({8'h30, 8'h20, 16'h0020, 8'h40, 8'h04, 17'h00100})
    ) u_working (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  ({staged_detection_multiplier, staged_detection_first_path_multiplier,
                   staged_detection_floor, staged_sts_ratio, staged_sts_tolerance,
                   staged_sts_minimum}),
        .working ({cfg_detection_multiplier, cfg_detection_first_path_multiplier,
                   cfg_detection_floor, cfg_sts_ratio, cfg_sts_tolerance,
                   cfg_sts_minimum})
    );

    // Results kept for the divide
    logic [21:0] first_path_threshold;
    logic [16:0] magnitude_before;
    logic [16:0] magnitude_first;
    logic [6:0]  lag_peak;

    // Serial multiplier
    logic [16:0] multiplicand;
    logic [7:0]  multiplier_a;
    logic [7:0]  multiplier_b;
    logic [24:0] product_a;
    logic [24:0] product_b;
    logic [2:0]  product_step;

    // Scan pass
    logic         scan_start;
    logic [7:0]   scan_base;
    logic [9:0]   scan_count;
    logic [9:0]   scan_first;
    logic [9:0]   scan_last;
    logic [9:0]   window_start;
    logic [9:0]   window_length;
    logic         scan_done;
    logic [9:0]   peak_tap;
    logic [16:0]  peak_magnitude;
    logic [23:0]  window_sum;
    logic [9:0]   hit_tap;
    logic [16:0]  hit_magnitude;
    logic [16:0]  hit_previous;

    leading_edge_scan u_scan (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_start        (scan_start),
        .scan_base         (scan_base),
        .scan_count        (scan_count),
        .scan_first        (scan_first),
        .scan_last         (scan_last),
        .window_start      (window_start),
        .window_length     (window_length),
        .threshold         (first_path_threshold),
        .bank_read_enable  (bank_read_enable),
        .bank_read_address (bank_read_address),
        .bank_read_data    (bank_read_data),
        .scan_done         (scan_done),
        .peak_tap          (peak_tap),
        .peak_magnitude    (peak_magnitude),
        .window_sum        (window_sum),
        .hit_tap           (hit_tap),
        .hit_magnitude     (hit_magnitude),
        .hit_previous      (hit_previous)
    );

    // Window arithmetic, modulo 1016 on the CIR
    logic [10:0] noise_start_sum;
    logic [10:0] noise_last_sum;
    logic [9:0]  noise_start;
    logic [9:0]  noise_last;
    logic [9:0]  search_start;
    logic [9:0]  search_first;
    logic [6:0]  lag_search_start;
    logic [6:0]  lag_search_length;

    assign noise_start_sum = 11'(edge_peak_tap) + 11'd400;
    assign noise_last_sum = 11'(edge_peak_tap) + 11'd527;
    assign noise_start = (noise_start_sum >= 11'(TAPS)) ? 10'(noise_start_sum - 11'(TAPS)) : noise_start_sum[9:0];
    assign noise_last = (noise_last_sum >= 11'(TAPS)) ? 10'(noise_last_sum - 11'(TAPS)) : noise_last_sum[9:0];
    assign search_start = (edge_peak_tap < 10'd64) ? edge_peak_tap + TAPS - 10'd64 : edge_peak_tap - 10'd64;
    assign search_first = (edge_peak_tap < 10'd65) ? edge_peak_tap + TAPS - 10'd65 : edge_peak_tap - 10'd65;
    assign lag_search_start = (lag_peak > 7'd33) ? lag_peak - 7'd32 : 7'd1;
    assign lag_search_length = lag_peak - lag_search_start + 7'd1;

    always_comb begin
        scan_start = 1'b0;
        scan_base = CIR_BASE;
        scan_count = TAPS;
        scan_first = 10'd0;
        scan_last = TAPS - 10'd1;
        window_start = 10'd0;
        window_length = TAPS;
        case (phase)
            CIR_PEAK: begin
                scan_start = 1'b1;
            end
            CIR_NOISE: begin
                scan_start = 1'b1;
                scan_first = noise_start;
                scan_last = noise_last;
                window_start = noise_start;
                window_length = 10'd128;
            end
            CIR_SEARCH: begin
                scan_start = 1'b1;
                scan_first = search_first;
                scan_last = edge_peak_tap;
                window_start = search_start;
                window_length = 10'd65;
            end
            LAG_PEAK: begin
                scan_start = 1'b1;
                scan_base = LAG_BASE;
                scan_count = LAG_COUNT;
                scan_last = LAG_COUNT - 10'd1;
                window_length = LAG_COUNT;
            end
            LAG_SEARCH: begin
                scan_start = (lag_peak != 7'd0);
                scan_base = LAG_BASE;
                scan_count = LAG_COUNT;
                scan_first = 10'(lag_search_start - 7'd1);
                scan_last = 10'(lag_peak);
                window_start = 10'(lag_search_start);
                window_length = 10'(lag_search_length);
            end
            default: begin
            end
        endcase
    end

    // Divide operands
    logic        before_at_threshold;
    logic        first_at_threshold;
    logic [16:0] divide_numerator;
    logic [16:0] divide_denominator;
    logic        divide_start;
    logic        divide_done;
    logic [24:0] quotient;

    assign before_at_threshold = (22'(magnitude_before) >= first_path_threshold);
    assign first_at_threshold = (22'(magnitude_first) <= first_path_threshold);
    assign divide_numerator = 17'(first_path_threshold - 22'(magnitude_before));
    assign divide_denominator = magnitude_first - magnitude_before;
    assign divide_start = (phase == DIVIDE) && !before_at_threshold && !first_at_threshold;

    restoring_divider #(
        .DIVIDEND_WIDTH (25),
        .DIVISOR_WIDTH  (17)
    ) u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (divide_start),
        .dividend  ({divide_numerator, 8'd0}),
        .divisor   (divide_denominator),
        .busy      (),
        .done      (divide_done),
        .quotient  (quotient),
        .remainder ()
    );

    // STS lag check
    logic [6:0] lag_distance;

    assign lag_distance = (edge_lag_first >= LAG_CENTRE) ? edge_lag_first - LAG_CENTRE : LAG_CENTRE - edge_lag_first;

    // Phase sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            edge_done <= 1'b0;
            edge_detected <= 1'b0;
            edge_peak_tap <= 10'd0;
            edge_first_tap <= 10'd0;
            edge_peak_magnitude <= 17'd0;
            edge_noise <= 17'd0;
            edge_lag_first <= 7'd0;
            edge_lag_peak_magnitude <= 17'd0;
            edge_sts_ok <= 1'b0;
            edge_fraction <= 8'd0;
            first_path_threshold <= 22'd0;
            magnitude_before <= 17'd0;
            magnitude_first <= 17'd0;
            lag_peak <= 7'd0;
            product_step <= 3'd0;
        end else begin
            edge_done <= 1'b0;

            if (reception_stop) begin
                phase <= IDLE;
            end else if (edge_start_cir) begin
                phase <= CIR_PEAK;
            end else if (edge_start_lags) begin
                phase <= LAG_PEAK;
            end else if (edge_start_divide) begin
                phase <= DIVIDE;
            end else begin
                case (phase)
                    CIR_PEAK: begin
                        phase <= CIR_PEAK_WAIT;
                    end
                    CIR_PEAK_WAIT: begin
                        if (scan_done) begin
                            edge_peak_tap <= peak_tap;
                            edge_peak_magnitude <= peak_magnitude;
                            phase <= CIR_NOISE;
                        end
                    end
                    CIR_NOISE: begin
                        phase <= CIR_NOISE_WAIT;
                    end
                    CIR_NOISE_WAIT: begin
                        if (scan_done) begin
                            edge_noise <= window_sum[23:7];
                            product_step <= 3'd0;
                            phase <= CIR_PRODUCT;
                        end
                    end
                    CIR_PRODUCT: begin
                        product_step <= product_step + 3'd1;
                        if (product_step == 3'd7) begin
                            phase <= CIR_THRESHOLD;
                        end
                    end
                    CIR_THRESHOLD: begin
                        edge_detected <= (edge_peak_magnitude > 17'(cfg_detection_floor))
                                         && (22'(edge_peak_magnitude) > product_a[24:3]);
                        first_path_threshold <= product_b[24:3];
                        phase <= CIR_SEARCH;
                    end
                    CIR_SEARCH: begin
                        phase <= CIR_SEARCH_WAIT;
                    end
                    CIR_SEARCH_WAIT: begin
                        if (scan_done) begin
                            edge_first_tap <= hit_tap;
                            magnitude_before <= hit_previous;
                            magnitude_first <= hit_magnitude;
                            phase <= FINISH;
                        end
                    end
                    LAG_PEAK: begin
                        phase <= LAG_PEAK_WAIT;
                    end
                    LAG_PEAK_WAIT: begin
                        if (scan_done) begin
                            lag_peak <= peak_tap[6:0];
                            edge_lag_peak_magnitude <= peak_magnitude;
                            product_step <= 3'd0;
                            phase <= LAG_PRODUCT;
                        end
                    end
                    LAG_PRODUCT: begin
                        product_step <= product_step + 3'd1;
                        if (product_step == 3'd7) begin
                            phase <= LAG_THRESHOLD;
                        end
                    end
                    LAG_THRESHOLD: begin
                        first_path_threshold <= 22'(product_a[24:8]);
                        phase <= LAG_SEARCH;
                    end
                    LAG_SEARCH: begin
                        if (lag_peak == 7'd0) begin
                            // Lag 0 has no lag before it, which reads as zero
                            edge_lag_first <= 7'd0;
                            magnitude_before <= 17'd0;
                            magnitude_first <= edge_lag_peak_magnitude;
                            phase <= LAG_CHECK;
                        end else begin
                            phase <= LAG_SEARCH_WAIT;
                        end
                    end
                    LAG_SEARCH_WAIT: begin
                        if (scan_done) begin
                            edge_lag_first <= hit_tap[6:0];
                            magnitude_before <= hit_previous;
                            magnitude_first <= hit_magnitude;
                            phase <= LAG_CHECK;
                        end
                    end
                    LAG_CHECK: begin
                        edge_sts_ok <= (8'(lag_distance) <= cfg_sts_tolerance)
                                       && (edge_lag_peak_magnitude >= cfg_sts_minimum);
                        phase <= FINISH;
                    end
                    DIVIDE: begin
                        if (before_at_threshold) begin
                            edge_fraction <= 8'd0;
                            phase <= FINISH;
                        end else if (first_at_threshold) begin
                            edge_fraction <= 8'd255;
                            phase <= FINISH;
                        end else begin
                            phase <= DIVIDE_WAIT;
                        end
                    end
                    DIVIDE_WAIT: begin
                        if (divide_done) begin
                            edge_fraction <= (quotient[24:8] != 17'd0) ? 8'd255 : quotient[7:0];
                            phase <= FINISH;
                        end
                    end
                    FINISH: begin
                        edge_done <= 1'b1;
                        phase <= IDLE;
                    end
                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end
        end
    end

    // Products for the thresholds, most significant multiplier bit first
    always_ff @(posedge clk) begin
        if (phase == CIR_NOISE_WAIT) begin
            multiplicand <= window_sum[23:7];
            multiplier_a <= cfg_detection_multiplier;
            multiplier_b <= cfg_detection_first_path_multiplier;
            product_a <= 25'd0;
            product_b <= 25'd0;
        end else if (phase == LAG_PEAK_WAIT) begin
            multiplicand <= peak_magnitude;
            multiplier_a <= cfg_sts_ratio;
            multiplier_b <= 8'd0;
            product_a <= 25'd0;
            product_b <= 25'd0;
        end else if ((phase == CIR_PRODUCT) || (phase == LAG_PRODUCT)) begin
            multiplier_a <= {multiplier_a[6:0], 1'b0};
            multiplier_b <= {multiplier_b[6:0], 1'b0};
            product_a <= {product_a[23:0], 1'b0} + (multiplier_a[7] ? 25'(multiplicand) : 25'd0);
            product_b <= {product_b[23:0], 1'b0} + (multiplier_b[7] ? 25'(multiplicand) : 25'd0);
        end
    end

endmodule
