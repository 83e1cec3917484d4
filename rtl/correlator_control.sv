// ============================================================================
// correlator_control.sv : correlator passes, coefficient windows, sign blocks
// ============================================================================

module correlator_control #(
    parameter int LANES  = 64,
    parameter int WINDOW = (LANES / 2 - 1) / 4 + 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [253:0]        cfg_code,
    input  logic [2:0]          cfg_scaling_cir_shift,
    input  logic [2:0]          cfg_scaling_sts_shift,
    input  logic                correlate_start,
    input  logic                reception_stop,
    input  logic                lags_start,
    input  logic [34:0]         lags_first_sample,
    input  logic [12:0]         lags_pulses,
    input  logic                lags_write,
    output logic                lags_done,
    output logic                bank_read_enable,
    output logic [7:0]          bank_read_address,
    input  logic                sample_valid,
    input  logic [31:0]         sample_word,
    input  logic [127:0]        sts_block,
    input  logic                sts_block_valid,
    output logic                sts_block_ready,
    output logic [1:0]          phase,
    output logic [2*WINDOW-1:0] window,
    output logic                item_first,
    output logic                item_last,
    output logic                item_mask,
    output logic                drain_start,
    output logic [7:0]          drain_address,
    output logic [2:0]          drain_rotation,
    output logic [6:0]          drain_count,
    output logic [2:0]          drain_shift,
    output logic                drain_final,
    output logic                drain_sts
);

    localparam int PASSES      = (1016 + LANES - 1) / LANES;
    localparam int LAST_BASE   = LANES * (PASSES - 1);
    localparam int LANES_TENS  = LANES / 10;
    localparam int LANES_UNITS = LANES % 10;

    // ========================================================================
    // Mode
    // ========================================================================

    logic sts_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sts_mode <= 1'b0;
        else if (lags_start)
            sts_mode <= 1'b1;
        else if (correlate_start)
            sts_mode <= 1'b0;
    end

    // ========================================================================
    // CIR reads
    // ========================================================================

    // Every cycle of a pass has an offset D = 10 a - base, base = LANES q
    logic               read_valid;
    logic [6:0]         read_address;
    logic signed [11:0] read_offset;
    logic               read_first;
    logic [10:0]        read_base;
    logic [6:0]         read_tens;
    logic [3:0]         read_units;
    logic               read_last;
    logic               read_final;

    assign read_last  = read_address == 7'd101;
    assign read_final = read_base == 11'(LAST_BASE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_address <= 7'd0;
            read_offset  <= 12'sd0;
            read_first   <= 1'b0;
            read_base    <= 11'd0;
            read_tens    <= 7'd0;
            read_units   <= 4'd0;
        end else if (reception_stop) begin
            read_valid <= 1'b0;
        end else if (correlate_start) begin
            read_valid   <= 1'b1;
            read_address <= 7'd0;
            read_offset  <= 12'sd0;
            read_first   <= 1'b1;
            read_base    <= 11'd0;
            read_tens    <= 7'd0;
            read_units   <= 4'd0;
        end else if (read_valid) begin
            if (read_last) begin
                read_valid   <= !read_final;
                read_address <= 7'd0;
                read_first   <= 1'b1;
                read_base    <= read_base + 11'(LANES);
                read_offset  <= signed'(12'd0 - 12'(read_base) - 12'(LANES));
                if (5'(read_units) + 5'(LANES_UNITS) >= 5'd10) begin
                    read_units <= 4'(5'(read_units) + 5'(LANES_UNITS) - 5'd10);
                    read_tens  <= read_tens + 7'(LANES_TENS) + 7'd1;
                end else begin
                    read_units <= read_units + 4'(LANES_UNITS);
                    read_tens  <= read_tens + 7'(LANES_TENS);
                end
            end else begin
                read_address <= read_address + 7'd1;
                read_offset  <= read_offset + 12'sd10;
                read_first   <= 1'b0;
            end
        end
    end

    assign bank_read_enable  = read_valid;
    assign bank_read_address = {1'b0, read_address};

    // ------------------------------------------------------------------------
    // CIR chip index and pass parameters
    // ------------------------------------------------------------------------

    // E = floor(D / 8) lies in -127..126
    logic signed [8:0] read_index_signed;
    logic [6:0]        read_index;

    always_comb begin
        read_index_signed = read_offset[11:3];
        read_index        = read_index_signed[8] ? 7'(read_index_signed + 9'sd127)
                                                 : 7'(read_index_signed);
    end

    logic        cir_valid;
    logic        cir_first;
    logic        cir_last;
    logic [6:0]  cir_index;
    logic [1:0]  cir_phase;
    logic [10:0] hold_base;
    logic [6:0]  hold_tens;
    logic [2:0]  hold_rotation;
    logic        hold_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cir_valid     <= 1'b0;
            cir_first     <= 1'b0;
            cir_last      <= 1'b0;
            cir_index     <= 7'd0;
            cir_phase     <= 2'd0;
            hold_base     <= 11'd0;
            hold_tens     <= 7'd0;
            hold_rotation <= 3'd0;
            hold_final    <= 1'b0;
        end else if (reception_stop) begin
            cir_valid <= 1'b0;
            cir_first <= 1'b0;
            cir_last  <= 1'b0;
        end else begin
            cir_valid <= read_valid;
            cir_first <= read_valid && read_first;
            cir_last  <= read_valid && read_last;
            cir_index <= read_index;
            cir_phase <= read_offset[2:1];
            if (read_valid && read_last) begin
                hold_base     <= read_base;
                hold_tens     <= read_tens;
                hold_rotation <= read_units[3:1];
                hold_final    <= read_final;
            end
        end
    end

    // ------------------------------------------------------------------------
    // CIR window
    // ------------------------------------------------------------------------

    // Lane m of half h works on positions base + 2m + h + 8e with coefficient
    // e. On the items at 10a + 2i + h it meets e = E - m/4 + {0, 1}, so one
    // window W[d] = c[(E + 1 - d) mod 127] serves every lane of both halves.
    logic [WINDOW-1:0][127:0][1:0] code_table;
    logic [2*WINDOW-1:0]           window_cir;

    always_comb begin
        for (int d = 0; d < WINDOW; d++) begin
            logic [1:0] chip;
            for (int x = 0; x < 127; x++)
                code_table[d][x] = cfg_code[2 * ((x + 1 - d + 254) % 127) +: 2];
            code_table[d][127] = 2'b00;
            chip = code_table[d][cir_index];
            window_cir[2 * d +: 2] = {chip[1] & chip[0], chip[0]};
        end
    end

    // ========================================================================
    // STS words
    // ========================================================================

    // The offset D = 10 w - t0 is taken modulo 2^35, as the sample time is
    logic         sts_run;
    logic         sts_first_pending;
    logic [34:0]  sts_start_time;
    logic [12:0]  sts_pulses;
    logic [17:0]  sts_end;
    logic         word_valid;
    logic         word_first;
    logic [34:0]  word_offset;
    logic [34:0]  word_time;

    assign word_time = {sample_word, 3'b000} + {2'b00, sample_word, 1'b0};

    always_ff @(posedge clk)
        word_offset <= word_time - sts_start_time;

    // ------------------------------------------------------------------------
    // STS window and sign buffers
    // ------------------------------------------------------------------------

    logic signed [31:0]  pulse_index_full;
    logic signed [16:0]  pulse_index;
    logic                word_take;
    logic                word_last;
    logic [7:0]          sign_select;
    logic [255:0]        pulse_signs;
    logic [127:0]        sign_buffer [2];
    logic [6:0]          blocks_pushed;
    logic [6:0]          blocks_retired;
    logic                retire;
    logic                accept;
    logic [2*WINDOW-1:0] window_sts;

    // Block b sits in buffer b mod 2, pulse p at bit p mod 256 of both. A
    // word past sts_end holds the last sample of the highest lag.
    always_comb begin
        pulse_index_full = signed'(word_offset[34:3]);
        if (pulse_index_full < -32'sd16)
            pulse_index = -17'sd16;
        else if (pulse_index_full > 32'sd16383)
            pulse_index = 17'sd16383;
        else
            pulse_index = 17'(pulse_index_full);
        word_take   = word_valid && sts_run;
        word_last   = word_take && (signed'({word_offset[34], word_offset}) >= signed'({18'd0, sts_end}));
        sign_select = 8'(pulse_index + 17'sd1);
        for (int j = 0; j < 128; j++) begin
            pulse_signs[j]       = sign_buffer[0][127 - j];
            pulse_signs[128 + j] = sign_buffer[1][127 - j];
        end
        for (int d = 0; d < WINDOW; d++) begin
            logic signed [17:0] pulse;
            logic               in_range;
            logic [255:0]       turned;
            logic               sign;
            pulse    = 18'(pulse_index) + 18'sd1 - 18'(d);
            in_range = (pulse >= 18'sd0) && (pulse < signed'({5'd0, sts_pulses}));
            for (int x = 0; x < 256; x++)
                turned[x] = pulse_signs[(x - d + 256) % 256];
            sign = turned[sign_select];
            window_sts[2 * d +: 2] = {in_range & sign, in_range};
        end
        retire = word_take && (blocks_retired != blocks_pushed)
                 && (18'(pulse_index) + 18'sd2 - 18'(WINDOW)
                     >= signed'({4'd0, blocks_retired + 7'd1, 7'd0}));
        accept = sts_block_valid && sts_block_ready;
    end

    logic       sts_run_next;
    logic [6:0] blocks_pushed_next;
    logic [6:0] blocks_retired_next;

    always_comb begin
        sts_run_next        = sts_run;
        blocks_pushed_next  = blocks_pushed + 7'(accept);
        blocks_retired_next = blocks_retired + 7'(retire);
        if (lags_start)
            sts_run_next = 1'b1;
        else if (word_last || correlate_start || reception_stop)
            sts_run_next = 1'b0;
        if (lags_start || !sts_run_next) begin
            blocks_pushed_next  = 7'd0;
            blocks_retired_next = 7'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_run           <= 1'b0;
            sts_first_pending <= 1'b0;
            sts_start_time    <= 35'd0;
            sts_pulses        <= 13'd0;
            sts_end           <= 18'd0;
            word_valid        <= 1'b0;
            word_first        <= 1'b0;
            blocks_pushed     <= 7'd0;
            blocks_retired    <= 7'd0;
            sts_block_ready   <= 1'b0;
        end else begin
            sts_run         <= sts_run_next;
            blocks_pushed   <= blocks_pushed_next;
            blocks_retired  <= blocks_retired_next;
            sts_block_ready <= sts_run_next && (7'(blocks_pushed_next - blocks_retired_next) < 7'd2);
            if (lags_start) begin
                sts_start_time    <= lags_first_sample;
                sts_pulses        <= lags_pulses;
                sts_end           <= 18'({lags_pulses, 3'b000}) + 18'(LANES) - 18'd18;
                sts_first_pending <= 1'b1;
                word_valid        <= 1'b0;
                word_first        <= 1'b0;
            end else if (reception_stop) begin
                sts_first_pending <= 1'b0;
                word_valid        <= 1'b0;
                word_first        <= 1'b0;
            end else begin
                word_valid <= sts_run && sample_valid;
                word_first <= sts_first_pending;
                if (sts_run && sample_valid)
                    sts_first_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept)
            sign_buffer[blocks_pushed[0]] <= sts_block;
    end

    // ========================================================================
    // Side band
    // ========================================================================

    // Both halves take these registers straight into their roots, so the way
    // to the far half is a whole cycle. Idle cycles get a zero window, so the
    // lanes add nothing in them.
    always_ff @(posedge clk) begin
        phase <= sts_mode ? word_offset[2:1] : cir_phase;
        if (sts_mode)
            window <= word_take ? window_sts : '0;
        else
            window <= cir_valid ? window_cir : '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            item_first <= 1'b0;
            item_last  <= 1'b0;
            item_mask  <= 1'b0;
        end else if (reception_stop) begin
            item_first <= 1'b0;
            item_last  <= 1'b0;
            item_mask  <= 1'b0;
        end else if (sts_mode) begin
            item_first <= word_take && word_first;
            item_last  <= word_last;
            item_mask  <= 1'b0;
        end else begin
            item_first <= cir_first;
            item_last  <= cir_last;
            item_mask  <= cir_last;
        end
    end

    // ========================================================================
    // Pass end
    // ========================================================================

    // The snapshots load four cycles after the side band
    logic [2:0] pass_end_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_end_delay <= 3'd0;
            lags_done      <= 1'b0;
            drain_start    <= 1'b0;
        end else if (reception_stop) begin
            pass_end_delay <= 3'd0;
            lags_done      <= 1'b0;
            drain_start    <= 1'b0;
        end else begin
            pass_end_delay <= {pass_end_delay[1:0], item_last};
            lags_done      <= pass_end_delay[2] && sts_mode;
            drain_start    <= (pass_end_delay[1] && !sts_mode) || lags_write;
        end
    end

    always_ff @(posedge clk) begin
        if (lags_write) begin
            drain_address  <= 8'd230;
            drain_rotation <= 3'd0;
            drain_count    <= 7'(LANES);
            drain_shift    <= cfg_scaling_sts_shift;
            drain_final    <= 1'b0;
            drain_sts      <= 1'b1;
        end else begin
            drain_address  <= 8'd128 + 8'(hold_tens);
            drain_rotation <= hold_rotation;
            drain_count    <= (11'd1016 - hold_base >= 11'(LANES)) ? 7'(LANES)
                                                                  : 7'(11'd1016 - hold_base);
            drain_shift    <= cfg_scaling_cir_shift;
            drain_final    <= hold_final;
            drain_sts      <= 1'b0;
        end
    end

endmodule
