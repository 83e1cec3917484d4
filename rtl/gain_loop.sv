// ============================================================================
// gain_loop.sv : window energy and front-end gain code
// ============================================================================

module gain_loop (
    input  logic        clk,
    input  logic        rst_n,

    // Raw samples
    input  logic        in_valid,
    input  logic [7:0]  in_position,
    input  logic [59:0] in_i,
    input  logic [59:0] in_q,

    // Configuration and control
    input  logic        cfg_control_automatic_gain,
    input  logic [5:0]  cfg_gain_manual,
    input  logic [7:0]  cfg_gain_step_down,
    input  logic [7:0]  cfg_gain_step_up,
    input  logic [15:0] cfg_gain_window_low,
    input  logic [15:0] cfg_gain_window_high,
    input  logic        gain_run,
    input  logic        gain_freeze,

    output logic [5:0]  agc_gain,
    output logic        gain_step
);

    // Mid-scale code until the loop or the manual code sets another
    localparam logic [5:0] START_CODE = 6'd32;

    logic [7:0]  group_sum_next [4];
    logic [7:0]  group_sum [4];
    logic        group_valid;
    logic [7:0]  group_position;
    logic [9:0]  word_energy;
    logic        word_valid;
    logic [7:0]  word_position;
    logic [17:0] energy;
    logic        window_good;
    logic [17:0] window_energy;
    logic        window_done;
    logic        above_high;
    logic        below_low;
    logic        judged;
    logic signed [8:0] code_down;
    logic [8:0]  code_up;
    logic [5:0]  code_next;
    logic        loop_active;

    // Magnitudes, five samples a group
    function automatic logic [5:0] magnitude(input logic [5:0] sample);
        if (sample[5]) begin
            return 6'(-signed'(sample));
        end else begin
            return sample;
        end
    endfunction

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            group_sum_next[group] = '0;
            for (int sample = 0; sample < 5; sample++) begin
                if (group < 2) begin
                    group_sum_next[group] = group_sum_next[group]
                        + 8'(magnitude(in_i[(group * 5 + sample) * 6 +: 6]));
                end else begin
                    group_sum_next[group] = group_sum_next[group]
                        + 8'(magnitude(in_q[((group - 2) * 5 + sample) * 6 +: 6]));
                end
            end
        end
    end

    // Word energy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            word_valid  <= 1'b0;
        end else begin
            group_valid <= in_valid;
            word_valid  <= group_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int group = 0; group < 4; group++) begin
            group_sum[group] <= group_sum_next[group];
        end
        group_position <= in_position;
        word_energy    <= 10'(group_sum[0]) + 10'(group_sum[1]) + 10'(group_sum[2]) + 10'(group_sum[3]);
        word_position  <= group_position;
    end

    // Window of 256 words aligned to the timebase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy        <= '0;
            window_good   <= 1'b0;
            window_energy <= '0;
            window_done   <= 1'b0;
        end else begin
            window_done <= 1'b0;
            if (!word_valid) begin
                window_good <= 1'b0;
            end else if (word_position == 8'd0) begin
                energy      <= 18'(word_energy);
                window_good <= 1'b1;
            end else begin
                energy <= energy + 18'(word_energy);
                if (word_position == 8'd255) begin
                    window_energy <= energy + 18'(word_energy);
                    window_done   <= window_good;
                    window_good   <= 1'b0;
                end
            end
        end
    end

    // Compare with four times the bounds
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_high <= 1'b0;
            below_low  <= 1'b0;
            judged     <= 1'b0;
        end else begin
            above_high <= window_energy > {cfg_gain_window_high, 2'b00};
            below_low  <= window_energy < {cfg_gain_window_low, 2'b00};
            judged     <= window_done;
        end
    end

    // Step within 0..63, down first
    assign code_down   = signed'({3'd0, agc_gain} - {1'b0, cfg_gain_step_down});
    assign code_up     = {3'd0, agc_gain} + {1'b0, cfg_gain_step_up};
    assign loop_active = cfg_control_automatic_gain & gain_run & !gain_freeze & judged;

    always_comb begin
        code_next = agc_gain;
        if (above_high) begin
            code_next = (code_down < 0) ? 6'd0 : code_down[5:0];
        end else if (below_low) begin
            code_next = (code_up > 9'd63) ? 6'd63 : code_up[5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            agc_gain  <= START_CODE;
            gain_step <= 1'b0;
        end else if (!cfg_control_automatic_gain) begin
            agc_gain  <= cfg_gain_manual;
            gain_step <= 1'b0;
        end else if (loop_active) begin
            agc_gain  <= code_next;
            gain_step <= code_next != agc_gain;
        end else begin
            gain_step <= 1'b0;
        end
    end

endmodule
