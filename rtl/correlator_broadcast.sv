// ============================================================================
// correlator_broadcast.sv : broadcast tree of one correlator half
// ============================================================================

module correlator_broadcast #(
    parameter int HALF   = 32,
    parameter int WINDOW = 9,
    parameter int LEAF   = 8,
    parameter int LEAVES = (HALF + LEAF - 1) / LEAF
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         correlate_start,
    input  logic [2:0]                   correlate_rotation,
    input  logic                         lags_start,
    input  logic [4:0][31:0]             bank_word,
    input  logic [4:0][5:0]              sample_i,
    input  logic [4:0][5:0]              sample_q,
    input  logic [1:0]                   phase,
    input  logic [2*WINDOW-1:0]          window,
    input  logic                         item_first,
    input  logic                         item_last,
    input  logic                         item_mask,
    output logic [LEAVES-1:0][3:0][31:0] leaf_item_a,
    output logic [LEAVES-1:0][31:0]      leaf_item_b,
    output logic [HALF-1:0][3:0]         lane_coefficient,
    output logic [LEAVES-1:0]            leaf_first,
    output logic [LEAVES-1:0]            leaf_last
);

    // ------------------------------------------------------------------------
    // Mode and samples
    // ------------------------------------------------------------------------

    // The half keeps its own mode, rotation and sample registers, loaded from
    // the sequencer and the ingress, so that none of them crosses the array
    logic             sts_mode;
    logic [2:0]       rotation;
    logic [4:0][11:0] word_sample;
    logic [4:0][11:0] sample;

    // The rotation 6S mod 10 is even, so its half picks one of five banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_mode <= 1'b0;
            rotation <= 3'd0;
        end else begin
            if (lags_start)
                sts_mode <= 1'b1;
            else if (correlate_start)
                sts_mode <= 1'b0;
            if (correlate_start)
                rotation <= correlate_rotation;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++)
            word_sample[i] <= {sample_q[i], sample_i[i]};
        sample <= word_sample;
    end

    // ------------------------------------------------------------------------
    // Root
    // ------------------------------------------------------------------------

    logic [4:0][31:0]    root_next;
    logic [4:0][31:0]    root_item;
    logic [1:0]          root_phase;
    logic [2*WINDOW-1:0] root_window;
    logic                root_first;
    logic                root_last;

    // Item i is position 2i + h of the address or word in the half of parity h
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            if (sts_mode) begin
                root_next[i] = {{10{sample[i][11]}}, sample[i][11:6],
                                {10{sample[i][5]}}, sample[i][5:0]};
            end else if (item_mask && i >= 3) begin
                root_next[i] = 32'd0;
            end else begin
                unique case (rotation)
                    3'd1:    root_next[i] = bank_word[(i + 1) % 5];
                    3'd2:    root_next[i] = bank_word[(i + 2) % 5];
                    3'd3:    root_next[i] = bank_word[(i + 3) % 5];
                    3'd4:    root_next[i] = bank_word[(i + 4) % 5];
                    default: root_next[i] = bank_word[i];
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        root_item   <= root_next;
        root_phase  <= phase;
        root_window <= window;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_first <= 1'b0;
            root_last  <= 1'b0;
        end else begin
            root_first <= item_first;
            root_last  <= item_last;
        end
    end

    // ------------------------------------------------------------------------
    // Lane choices
    // ------------------------------------------------------------------------

    // Lane m of class c = m mod 4 takes item (c - phase) mod 4 with window
    // entry m / 4 + 1 - [c < phase], and item 4 with entry m / 4 when
    // c = phase. Lanes of one class in a leaf share their item.
    logic [3:0][31:0]     class_item;
    logic [HALF-1:0][3:0] coefficient_next;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            unique case (2'(c) - root_phase)
                2'd0:    class_item[c] = root_item[0];
                2'd1:    class_item[c] = root_item[1];
                2'd2:    class_item[c] = root_item[2];
                default: class_item[c] = root_item[3];
            endcase
        end
        for (int m = 0; m < HALF; m++) begin
            logic [1:0] entry_low;
            logic [1:0] entry_high;
            entry_low  = root_window[2 * (m / 4) +: 2];
            entry_high = root_window[2 * (m / 4) + 2 +: 2];
            coefficient_next[m][1:0] = (2'(m % 4) < root_phase) ? entry_low : entry_high;
            coefficient_next[m][3:2] = (2'(m % 4) == root_phase) ? entry_low : 2'b00;
        end
    end

    // ------------------------------------------------------------------------
    // Leaves
    // ------------------------------------------------------------------------

    // The leaves are equal copies: keep synthesis from joining them again
    for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
        (* keep *)
        always_ff @(posedge clk) begin
            leaf_item_a[l] <= class_item;
            leaf_item_b[l] <= root_item[4];
        end

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                leaf_first[l] <= 1'b0;
                leaf_last[l]  <= 1'b0;
            end else begin
                leaf_first[l] <= root_first;
                leaf_last[l]  <= root_last;
            end
        end
    end

    always_ff @(posedge clk)
        lane_coefficient <= coefficient_next;

endmodule
