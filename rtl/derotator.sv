// ============================================================================
// derotator.sv : carrier derotation by a 24-bit phase accumulator
// ============================================================================

module derotator (
    input  logic               clk,
    input  logic               rst_n,

    // Word that enters the DC stage, one cycle ahead of in_*
    input  logic               next_valid,
    input  logic [31:0]        next_word,

    // DC-free word
    input  logic               in_valid,
    input  logic [31:0]        in_word,
    input  logic [59:0]        in_i,
    input  logic [59:0]        in_q,

    // Control
    input  logic               derotator_load,
    input  logic [31:0]        rx_word0,
    input  logic signed [15:0] cfg_frequency,
    input  logic               frequency_adjust,
    input  logic signed [15:0] frequency_adjust_delta,
    input  logic [31:0]        frequency_adjust_word,
    input  logic               restart,
    output logic signed [15:0] frequency,

    // Derotated word
    output logic               out_valid,
    output logic [31:0]        out_word,
    output logic [59:0]        out_i,
    output logic [59:0]        out_q
);

    localparam int QUEUE_DEPTH = 4;

    // ========================================================================
    // Word W0 and frequency changes
    // ========================================================================

    logic                      load_armed;
    logic                      load_now;
    logic                      adjust_now;
    logic [31:0]               ahead_word;
    logic signed [15:0]        queue_delta [QUEUE_DEPTH];
    logic [31:0]               queue_word [QUEUE_DEPTH];
    logic [2:0]                queue_count;
    logic signed [31:0]        head_distance;
    logic signed [15:0]        head_frequency;
    logic                      queue_push;
    logic                      queue_pop;

    // Word two cycles ahead of the DC stage
    assign ahead_word    = next_word + 32'd2;
    assign head_distance = signed'(ahead_word - queue_word[0]);
    assign queue_push    = frequency_adjust & (queue_count != 3'(QUEUE_DEPTH));
    assign queue_pop     = adjust_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_armed <= 1'b0;
            load_now   <= 1'b0;
            adjust_now <= 1'b0;
        end else if (restart) begin
            load_armed <= 1'b0;
            load_now   <= 1'b0;
            adjust_now <= 1'b0;
        end else begin
            load_now   <= (load_armed | derotator_load) & next_valid & (ahead_word == rx_word0);
            load_armed <= (load_armed | derotator_load) & !(next_valid & (ahead_word == rx_word0));
            adjust_now <= next_valid & (queue_count != 3'd0) & (head_distance >= 0) & !adjust_now & !load_now;
        end
    end

    // Pending frequency changes, in word order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
        end else if (load_now | restart) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (queue_pop) begin
                if (entry < QUEUE_DEPTH - 1) begin
                    if (queue_push && (3'(entry + 1) == queue_count)) begin
                        queue_delta[entry] <= frequency_adjust_delta;
                        queue_word[entry]  <= frequency_adjust_word;
                    end else begin
                        queue_delta[entry] <= queue_delta[entry + 1];
                        queue_word[entry]  <= queue_word[entry + 1];
                    end
                end
            end else if (queue_push && (3'(entry) == queue_count)) begin
                queue_delta[entry] <= frequency_adjust_delta;
                queue_word[entry]  <= frequency_adjust_word;
            end
        end
        head_frequency <= frequency + queue_delta[0];
    end

    // ========================================================================
    // Phase
    // ========================================================================

    logic [23:0]        phase;
    logic signed [15:0] step;
    logic [23:0]        phase_start;
    logic [23:0]        step_wide;
    logic [23:0]        lane_step [10];
    logic [23:0]        lane_phase [10];
    logic [5:0]         table_index [10];
    logic signed [7:0]  table_cosine [10];
    logic signed [7:0]  table_sine [10];
    logic signed [7:0]  cosine [10];
    logic signed [7:0]  sine [10];

    // Frequency for the word two cycles ahead
    // The head frequency was registered a cycle before use, which is why two
    // changes may never take effect on consecutive words.
    always_comb begin
        if (load_now) begin
            phase_start = 24'd0;
            step        = cfg_frequency;
        end else if (adjust_now) begin
            phase_start = phase;
            step        = head_frequency;
        end else begin
            phase_start = phase;
            step        = frequency;
        end
    end

    assign step_wide = 24'(step);

    always_comb begin
        lane_step[0] = 24'd0;
        lane_step[1] = step_wide;
        lane_step[2] = step_wide << 1;
        lane_step[3] = (step_wide << 1) + step_wide;
        lane_step[4] = step_wide << 2;
        lane_step[5] = (step_wide << 2) + step_wide;
        lane_step[6] = (step_wide << 2) + (step_wide << 1);
        lane_step[7] = (step_wide << 3) - step_wide;
        lane_step[8] = step_wide << 3;
        lane_step[9] = (step_wide << 3) + step_wide;
    end

    // Accumulator, P + 10 F a word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= 24'd0;
            frequency <= 16'sd0;
        end else if (next_valid | load_now) begin
            phase     <= phase_start + (step_wide << 3) + (step_wide << 1);
            frequency <= step;
        end
    end

    // Entry index, rounded to the nearest of 64
    always_comb begin
        for (int lane = 0; lane < 10; lane++) begin
            lane_phase[lane] = phase_start + lane_step[lane] + 24'h020000;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 10; lane++) begin
            table_index[lane] <= lane_phase[lane][23:18];
        end
    end

    // Table
    for (genvar lane = 0; lane < 10; lane++) begin : g_table
        derotator_table u_table (
            .index  (table_index[lane]),
            .cosine (table_cosine[lane]),
            .sine   (table_sine[lane])
        );
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 10; lane++) begin
            cosine[lane] <= table_cosine[lane];
            sine[lane]   <= table_sine[lane];
        end
    end

    // ========================================================================
    // Rotation
    // ========================================================================

    logic               product_valid;
    logic [31:0]        product_word;
    logic signed [14:0] product_i [10];
    logic signed [14:0] product_q [10];
    logic [59:0]        rotated_i;
    logic [59:0]        rotated_q;

    // Multiply and add, with the rounding constant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_word <= in_word;
        for (int lane = 0; lane < 10; lane++) begin
            product_i[lane] <= 15'(signed'(in_i[lane * 6 +: 6])) * 15'(cosine[lane])
                             + 15'(signed'(in_q[lane * 6 +: 6])) * 15'(sine[lane])
                             + 15'sd64;
            product_q[lane] <= 15'(signed'(in_q[lane * 6 +: 6])) * 15'(cosine[lane])
                             - 15'(signed'(in_i[lane * 6 +: 6])) * 15'(sine[lane])
                             + 15'sd64;
        end
    end

    // Shift and saturate to -32..31
    function automatic logic [5:0] shift_saturate(input logic signed [14:0] value);
        logic signed [7:0] shifted;
        shifted = 8'(value >>> 7);
        if (shifted > 8'sd31) begin
            return 6'sd31;
        end else if (shifted < -8'sd32) begin
            return -6'sd32;
        end else begin
            return shifted[5:0];
        end
    endfunction

    always_comb begin
        for (int lane = 0; lane < 10; lane++) begin
            rotated_i[lane * 6 +: 6] = shift_saturate(product_i[lane]);
            rotated_q[lane * 6 +: 6] = shift_saturate(product_q[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_word <= product_word;
        out_i    <= rotated_i;
        out_q    <= rotated_q;
    end

endmodule
