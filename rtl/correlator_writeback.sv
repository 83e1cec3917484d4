// ============================================================================
// correlator_writeback.sv : write-back queue of one correlator half
// ============================================================================

module correlator_writeback #(
    parameter int PARITY = 0,
    parameter int HALF   = 32
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [HALF-1:0][47:0] snapshot,
    input  logic                  start,
    input  logic                  stop,
    input  logic [7:0]            address,
    input  logic [2:0]            rotation,
    input  logic [6:0]            count,
    input  logic [2:0]            shift,
    input  logic                  final_pass,
    input  logic                  sts,
    output logic [4:0]            bank_write_enable,
    output logic [4:0][7:0]       bank_write_address,
    output logic [4:0][31:0]      bank_write_data,
    output logic                  correlate_done,
    output logic                  lags_written
);

    localparam int GROUPS = (HALF + 4) / 5;

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // Step g writes lanes 5g to 5g + 4 of the half
    logic       busy;
    logic [3:0] step;
    logic [7:0] held_address;
    logic [2:0] held_rotation;
    logic [6:0] held_count;
    logic [2:0] held_shift;
    logic       held_final;
    logic       held_sts;
    logic       last_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            step          <= 4'd0;
            held_address  <= 8'd0;
            held_rotation <= 3'd0;
            held_count    <= 7'd0;
            held_shift    <= 3'd0;
            held_final    <= 1'b0;
            held_sts      <= 1'b0;
        end else if (stop) begin
            busy <= 1'b0;
        end else if (start) begin
            busy          <= 1'b1;
            step          <= 4'd0;
            held_address  <= address;
            held_rotation <= rotation;
            held_count    <= count;
            held_shift    <= shift;
            held_final    <= final_pass;
            held_sts      <= sts;
        end else if (busy) begin
            busy <= !last_step;
            step <= step + 4'd1;
        end
    end

    assign last_step = busy && (step == 4'(GROUPS - 1) || 7'(10 * step) + 7'd10 >= held_count);

    // ------------------------------------------------------------------------
    // Selection and scaling
    // ------------------------------------------------------------------------

    function automatic logic [15:0] scale(input logic [23:0] value, input logic [2:0] amount);
        logic signed [23:0] shifted;
        shifted = signed'(value) >>> amount;
        if (shifted > 24'sd32767)
            return 16'h7FFF;
        else if (shifted < -24'sd32768)
            return 16'h8000;
        else
            return shifted[15:0];
    endfunction

    logic [4:0][47:0] selected;
    logic [4:0][31:0] slot_data;
    logic [4:0]       bank_valid;
    logic [4:0][7:0]  bank_address;

    // Slot i holds result 10g + 2i + PARITY. Bank 2j + PARITY takes slot
    // (j - rotation) mod 5, one address further on where that slot has
    // wrapped past the last bank.
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            selected[i] = 48'd0;
            for (int g = 0; g < GROUPS; g++) begin
                if (5 * g + i < HALF && step == 4'(g))
                    selected[i] = snapshot[5 * g + i];
            end
            slot_data[i] = {scale(selected[i][47:24], held_shift), scale(selected[i][23:0], held_shift)};
        end
        for (int j = 0; j < 5; j++) begin
            logic [2:0] slot;
            slot = 3'(j) >= held_rotation ? 3'(j) - held_rotation
                                          : 3'(j + 5) - held_rotation;
            bank_valid[j]   = busy && (7'(10 * step) + 7'(2 * slot + PARITY) < held_count);
            bank_address[j] = held_address + 8'(step)
                              + ((3'(j) < held_rotation) ? 8'd1 : 8'd0);
        end
    end

    logic [4:0][31:0] stage_data;
    logic [4:0]       stage_valid;
    logic [4:0][7:0]  stage_address;
    logic [2:0]       stage_rotation;
    logic             stage_last;
    logic             stage_final;
    logic             stage_sts;

    always_ff @(posedge clk) begin
        stage_data     <= slot_data;
        stage_address  <= bank_address;
        stage_rotation <= held_rotation;
        stage_final    <= held_final;
        stage_sts      <= held_sts;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 5'd0;
            stage_last  <= 1'b0;
        end else if (stop) begin
            stage_valid <= 5'd0;
            stage_last  <= 1'b0;
        end else begin
            stage_valid <= bank_valid;
            stage_last  <= last_step;
        end
    end

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------

    logic [4:0][31:0] bank_data;

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            bank_data[j] = 32'd0;
            for (int k = 0; k < 5; k++) begin
                if (stage_rotation == 3'(k))
                    bank_data[j] = stage_data[(j - k + 5) % 5];
            end
        end
    end

    logic write_last;
    logic write_final;
    logic write_sts;

    always_ff @(posedge clk) begin
        bank_write_address <= stage_address;
        bank_write_data    <= bank_data;
    end

    // Done follows the last write by one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable <= 5'd0;
            write_last        <= 1'b0;
            write_final       <= 1'b0;
            write_sts         <= 1'b0;
            correlate_done    <= 1'b0;
            lags_written      <= 1'b0;
        end else if (stop) begin
            bank_write_enable <= 5'd0;
            write_last        <= 1'b0;
            correlate_done    <= 1'b0;
            lags_written      <= 1'b0;
        end else begin
            bank_write_enable <= stage_valid;
            write_last        <= stage_last;
            write_final       <= stage_final;
            write_sts         <= stage_sts;
            correlate_done    <= write_last && write_final;
            lags_written      <= write_last && write_sts;
        end
    end

endmodule
