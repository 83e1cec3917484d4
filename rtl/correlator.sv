// ============================================================================
// correlator.sv : CIR and STS lag correlator
// ============================================================================

module correlator #(
    parameter int LANES = 64          // even, 20 to 80
) (
    input  logic          clk_north,
    input  logic          clk_south,
    input  logic          rst_n,

    // Configuration
    input  logic [253:0]  cfg_code,
    input  logic [2:0]    cfg_scaling_cir_shift,
    input  logic [2:0]    cfg_scaling_sts_shift,

    // Sequencer
    input  logic          correlate_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]    correlate_rotation,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          reception_stop,
    output logic          correlate_done,
    input  logic          lags_start,
    input  logic [34:0]   lags_first_sample,
    input  logic [12:0]   lags_pulses,
    output logic          lags_done,
    input  logic          lags_write,
    output logic          lags_written,

    // Bank read bus (port 1) and write bus (port 0)
    output logic          bank_read_enable,
    output logic [7:0]    bank_read_address,
    input  logic [319:0]  bank_read_data,
    output logic [9:0]    bank_write_enable,
    output logic [79:0]   bank_write_address,
    output logic [319:0]  bank_write_data,

    // Sample stream from the ingress
    input  logic          sample_valid,
    input  logic [31:0]   sample_word,
    input  logic [59:0]   sample_i,
    input  logic [59:0]   sample_q,

    // STS generator
    input  logic [127:0]  sts_block,
    input  logic          sts_block_valid,
    output logic          sts_block_ready
);

    localparam int HALF   = LANES / 2;
    localparam int WINDOW = (HALF - 1) / 4 + 2;
    localparam int LEAF   = 8;
    localparam int LEAVES = (HALF + LEAF - 1) / LEAF;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic [1:0]          phase;
    logic [2*WINDOW-1:0] window;
    logic                item_first;
    logic                item_last;
    logic                item_mask;
    logic                drain_start;
    logic [7:0]          drain_address;
    logic [2:0]          drain_rotation;
    logic [6:0]          drain_count;
    logic [2:0]          drain_shift;
    logic                drain_final;
    logic                drain_sts;

    correlator_control #(
        .LANES  (LANES),
        .WINDOW (WINDOW)
    ) u_control (
        .clk                   (clk_north),
        .rst_n                 (rst_n),
        .cfg_code              (cfg_code),
        .cfg_scaling_cir_shift (cfg_scaling_cir_shift),
        .cfg_scaling_sts_shift (cfg_scaling_sts_shift),
        .correlate_start       (correlate_start),
        .reception_stop        (reception_stop),
        .lags_start            (lags_start),
        .lags_first_sample     (lags_first_sample),
        .lags_pulses           (lags_pulses),
        .lags_write            (lags_write),
        .lags_done             (lags_done),
        .bank_read_enable      (bank_read_enable),
        .bank_read_address     (bank_read_address),
        .sample_valid          (sample_valid),
        .sample_word           (sample_word),
        .sts_block             (sts_block),
        .sts_block_valid       (sts_block_valid),
        .sts_block_ready       (sts_block_ready),
        .phase                 (phase),
        .window                (window),
        .item_first            (item_first),
        .item_last             (item_last),
        .item_mask             (item_mask),
        .drain_start           (drain_start),
        .drain_address         (drain_address),
        .drain_rotation        (drain_rotation),
        .drain_count           (drain_count),
        .drain_shift           (drain_shift),
        .drain_final           (drain_final),
        .drain_sts             (drain_sts)
    );

    // ------------------------------------------------------------------------
    // Halves
    // ------------------------------------------------------------------------

    // Half h takes only positions of parity h: even banks and samples north,
    // odd ones south, each half on its own gate
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic                            clk_half;
        logic [4:0][31:0]                bank_word;
        logic [4:0][5:0]                 half_sample_i;
        logic [4:0][5:0]                 half_sample_q;
        logic [LEAVES-1:0][3:0][31:0]    leaf_item_a;
        logic [LEAVES-1:0][31:0]         leaf_item_b;
        logic [HALF-1:0][3:0]            lane_coefficient;
        logic [LEAVES-1:0]               leaf_first;
        logic [LEAVES-1:0]               leaf_last;
        logic [HALF-1:0][47:0]           snapshot;

        assign clk_half = (h == 0) ? clk_north : clk_south;

        for (genvar i = 0; i < 5; i++) begin : g_position
            assign bank_word[i]     = bank_read_data[32 * (2 * i + h) +: 32];
            assign half_sample_i[i] = sample_i[6 * (2 * i + h) +: 6];
            assign half_sample_q[i] = sample_q[6 * (2 * i + h) +: 6];
        end

        correlator_broadcast #(
            .HALF   (HALF),
            .WINDOW (WINDOW),
            .LEAF   (LEAF)
        ) u_broadcast (
            .clk                (clk_half),
            .rst_n              (rst_n),
            .correlate_start    (correlate_start),
            .correlate_rotation (correlate_rotation[3:1]),
            .lags_start         (lags_start),
            .bank_word          (bank_word),
            .sample_i           (half_sample_i),
            .sample_q           (half_sample_q),
            .phase              (phase),
            .window             (window),
            .item_first         (item_first),
            .item_last          (item_last),
            .item_mask          (item_mask),
            .leaf_item_a        (leaf_item_a),
            .leaf_item_b        (leaf_item_b),
            .lane_coefficient   (lane_coefficient),
            .leaf_first         (leaf_first),
            .leaf_last          (leaf_last)
        );

        // Lane m hangs off leaf m / LEAF and takes the item of class m mod 4
        for (genvar m = 0; m < HALF; m++) begin : g_lane
            correlator_lane u_lane (
                .clk           (clk_half),
                .rst_n         (rst_n),
                .item_a        (leaf_item_a[m / LEAF][m % 4]),
                .item_b        (leaf_item_b[m / LEAF]),
                .coefficient_a (lane_coefficient[m][1:0]),
                .coefficient_b (lane_coefficient[m][3:2]),
                .item_first    (leaf_first[m / LEAF]),
                .item_last     (leaf_last[m / LEAF]),
                .snapshot      (snapshot[m])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Write-back queues
    // ------------------------------------------------------------------------

    // One queue a half, writing only its own five banks
    logic [4:0]       write_enable_north;
    logic [4:0][7:0]  write_address_north;
    logic [4:0][31:0] write_data_north;
    logic             correlate_done_north;
    logic             lags_written_north;
    logic [4:0]       write_enable_south;
    logic [4:0][7:0]  write_address_south;
    logic [4:0][31:0] write_data_south;
    logic             correlate_done_south;
    logic             lags_written_south;

    correlator_writeback #(
        .PARITY (0),
        .HALF   (HALF)
    ) u_writeback_north (
        .clk                (clk_north),
        .rst_n              (rst_n),
        .snapshot           (g_half[0].snapshot),
        .start              (drain_start),
        .stop               (reception_stop),
        .address            (drain_address),
        .rotation           (drain_rotation),
        .count              (drain_count),
        .shift              (drain_shift),
        .final_pass         (drain_final),
        .sts                (drain_sts),
        .bank_write_enable  (write_enable_north),
        .bank_write_address (write_address_north),
        .bank_write_data    (write_data_north),
        .correlate_done     (correlate_done_north),
        .lags_written       (lags_written_north)
    );

    correlator_writeback #(
        .PARITY (1),
        .HALF   (HALF)
    ) u_writeback_south (
        .clk                (clk_south),
        .rst_n              (rst_n),
        .snapshot           (g_half[1].snapshot),
        .start              (drain_start),
        .stop               (reception_stop),
        .address            (drain_address),
        .rotation           (drain_rotation),
        .count              (drain_count),
        .shift              (drain_shift),
        .final_pass         (drain_final),
        .sts                (drain_sts),
        .bank_write_enable  (write_enable_south),
        .bank_write_address (write_address_south),
        .bank_write_data    (write_data_south),
        .correlate_done     (correlate_done_south),
        .lags_written       (lags_written_south)
    );

    for (genvar j = 0; j < 5; j++) begin : g_bank_pair
        assign bank_write_enable[2 * j]                 = write_enable_north[j];
        assign bank_write_enable[2 * j + 1]             = write_enable_south[j];
        assign bank_write_address[8 * (2 * j) +: 8]     = write_address_north[j];
        assign bank_write_address[8 * (2 * j + 1) +: 8] = write_address_south[j];
        assign bank_write_data[32 * (2 * j) +: 32]      = write_data_north[j];
        assign bank_write_data[32 * (2 * j + 1) +: 32]  = write_data_south[j];
    end

    // Both queues step together from the same pass parameters, so their done
    // registers rise in the same cycle. The AND keeps either from ending the
    // phase alone.
    assign correlate_done = correlate_done_north & correlate_done_south;
    assign lags_written   = lags_written_north & lags_written_south;

endmodule
