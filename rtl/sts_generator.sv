// ============================================================================
// sts_generator.sv : AES-128 counter-mode STS block source
// ============================================================================

module sts_generator (
    input  logic         clk,
    input  logic         rst_n,

    // Staged configuration
    input  logic         config_load,
    input  logic [127:0] staged_sts_key,
    input  logic [127:0] staged_sts_counter,

    // Sequencer
    input  logic         sts_start,
    input  logic [5:0]   sts_blocks,

    // Correlator
    output logic [127:0] sts_block,
    output logic         sts_block_valid,
    input  logic         sts_block_ready
);

    logic [127:0] cfg_sts_key;
    logic [127:0] cfg_sts_counter;
    logic         load_request;
    logic [5:0]   blocks_left;
    logic [31:0]  counter_low;
    logic         running;
    logic [3:0]   round;
    logic [7:0]   rcon;
    logic [127:0] state;
    logic [127:0] round_key;

    logic         final_round;
    logic         output_free;
    logic         emit;
    logic         load;
    logic         key_step;
    logic         state_step;
    logic [127:0] next_key;
    logic [127:0] mixed_state;
    logic [127:0] final_state;

    // Working copy
    config_copy #(
        .WIDTH (256)
    ) u_working (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (config_load),
        .staged  ({staged_sts_key, staged_sts_counter}),
        .working ({cfg_sts_key, cfg_sts_counter})
    );

    // Round datapath
    aes_round u_round (
        .state       (state),
        .round_key   (round_key),
        .mixed_state (mixed_state),
        .final_state (final_state)
    );

    aes_key_expansion u_key_expansion (
        .round_key (round_key),
        .rcon      (rcon),
        .next_key  (next_key)
    );

    // Round control. Round 0 only expands the key, so that the configured key
    // never feeds an S-box directly and the round key stays a step ahead of the
    // state. The load waits a cycle after a block is emitted to keep the
    // handshake off the datapath.
    assign final_round = running && (round == 4'd10);
    assign output_free = !sts_block_valid || sts_block_ready;
    assign emit = final_round && output_free;
    assign load = load_request && (blocks_left != 6'd0);
    assign key_step = running && (round != 4'd10);
    assign state_step = key_step && (round != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_request <= 1'b0;
            blocks_left <= 6'd0;
            counter_low <= 32'd0;
            running <= 1'b0;
            round <= 4'd0;
            rcon <= 8'h00;
        end else if (sts_start) begin
            load_request <= 1'b1;
            blocks_left <= sts_blocks;
            counter_low <= cfg_sts_counter[31:0];
            running <= 1'b0;
            round <= 4'd0;
        end else begin
            load_request <= emit;

            if (load) begin
                blocks_left <= blocks_left - 6'd1;
                counter_low <= counter_low + 32'd1;
                running <= 1'b1;
                round <= 4'd0;
                rcon <= 8'h01;
            end else if (emit) begin
                running <= 1'b0;
            end else if (key_step) begin
                round <= round + 4'd1;
                rcon <= {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1B : 8'h00);
            end
        end
    end

    // State and round key, qualified by running
    always_ff @(posedge clk) begin
        if (load) begin
            state <= {cfg_sts_counter[127:32], counter_low} ^ cfg_sts_key;
        end else if (state_step) begin
            state <= mixed_state;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            round_key <= cfg_sts_key;
        end else if (key_step) begin
            round_key <= next_key;
        end
    end

    // Output block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_block_valid <= 1'b0;
        end else if (sts_start) begin
            sts_block_valid <= 1'b0;
        end else if (emit) begin
            sts_block_valid <= 1'b1;
        end else if (sts_block_ready) begin
            sts_block_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            sts_block <= final_state;
        end
    end

endmodule
