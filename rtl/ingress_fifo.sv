// ============================================================================
// ingress_fifo.sv : Gray-pointer FIFO from clk_adc to clk_core
// ============================================================================

module ingress_fifo (
    // ADC side
    input  logic         clk_adc,
    input  logic         rst_adc_n,
    input  logic         capture_valid,
    input  logic [3:0]   capture_count,
    input  logic [59:0]  capture_i,
    input  logic [59:0]  capture_q,

    // Core side, ungated and region clocks
    input  logic         clk,
    input  logic         clk_gated,
    input  logic         rst_n,
    input  logic         cfg_adc_phase,
    input  logic         clock_on,
    output logic [31:0]  timebase,
    output logic         timebase_valid,
    output logic         read_valid,
    output logic [31:0]  read_word,
    output logic [59:0]  read_i,
    output logic [59:0]  read_q,
    output logic         restart
);

    typedef enum logic [1:0] {
        WAIT_START,
        LOCKED,
        RELOCK
    } lock_state_t;

    // ========================================================================
    // ADC side
    // ========================================================================

    logic [123:0] storage [8];
    logic [3:0]   write_pointer;
    logic [3:0]   write_gray;
    logic [3:0]   write_gray_late;

    // Storage and pointer
    always_ff @(posedge clk_adc) begin
        if (capture_valid) begin
            storage[write_pointer[2:0]] <= {capture_count, capture_q, capture_i};
        end
    end

    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else if (!capture_valid) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else begin
            write_pointer <= write_pointer + 4'd1;
            write_gray    <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
        end
    end

    // Half-cycle copy of the pointer
    // Sampling this copy moves the core's decision half a clk_adc period away
    // from the clk_adc edge, for boards whose edges lie close to clk_core's.
    always_ff @(negedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            write_gray_late <= 4'd0;
        end else begin
            write_gray_late <= write_gray;
        end
    end

    // ========================================================================
    // Core side
    // ========================================================================

    logic         adc_running;
    logic         adc_running_previous;
    logic [3:0]   direct_gray;
    logic [3:0]   late_gray;
    logic [3:0]   direct_pointer;
    logic [3:0]   late_pointer;
    logic [3:0]   decision_pointer;
    logic [3:0]   direct_previous;
    logic [3:0]   direct_step;
    logic [31:0]  write_count;
    logic [31:0]  write_count_now;
    lock_state_t  lock_state;
    logic [3:0]   read_pointer;
    logic         compensation;
    logic         fetch_valid;
    logic [31:0]  fetch_word;
    logic [123:0] fetch_data;
    logic         mismatch;
    logic         drift;
    logic         lost;
    logic         distance_known;
    logic [3:0]   distance;
    logic [3:0]   lock_distance;
    logic         newer_word;
    logic         hold_valid;
    logic [31:0]  hold_word;
    logic [119:0] hold_data;
    logic         fetch_enable;
    logic [2:0]   fetch_slot;
    logic         data_fresh;

    // ADC side state, two stages
    sync_bit #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_running_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (capture_valid),
        .data_out (adc_running)
    );

    // Write pointers, three stages
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
        sync_bit #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_direct_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (write_gray[bit_index]),
            .data_out (direct_gray[bit_index])
        );

        sync_bit #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_late_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (write_gray_late[bit_index]),
            .data_out (late_gray[bit_index])
        );
    end

    // Gray to binary
    assign direct_pointer = direct_gray ^ (direct_gray >> 1) ^ (direct_gray >> 2) ^ (direct_gray >> 3);
    assign late_pointer   = late_gray ^ (late_gray >> 1) ^ (late_gray >> 2) ^ (late_gray >> 3);

    assign decision_pointer = cfg_adc_phase ? late_pointer : direct_pointer;

    // Words written, as seen through the direct pointer
    assign direct_step     = direct_pointer - direct_previous;
    assign write_count_now = write_count + {28'd0, direct_step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            direct_previous      <= 4'd0;
            write_count          <= 32'd0;
            adc_running_previous <= 1'b0;
        end else if (!adc_running) begin
            direct_previous      <= 4'd0;
            write_count          <= 32'd0;
            adc_running_previous <= 1'b0;
        end else begin
            direct_previous      <= direct_pointer;
            write_count          <= write_count_now;
            adc_running_previous <= 1'b1;
        end
    end

    // Count check
    // The read register is on the region's clock, so it is checked only when
    // that clock took it at the last edge. While the region is stopped the
    // pointer distance alone watches the crossing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_fresh <= 1'b0;
        end else begin
            data_fresh <= clock_on;
        end
    end

    assign mismatch = fetch_valid & data_fresh & (fetch_data[123:120] != fetch_word[3:0]);

    // Distance check
    // A lost or extra clk_adc edge moves the read against the write without
    // breaking the count, so the decision pointer's distance is held too.
    assign distance = decision_pointer - read_pointer;
    assign drift    = (lock_state == LOCKED) & distance_known & (distance != lock_distance);
    assign lost     = mismatch | drift;

    // A relock takes only a word newer than the last one read
    assign newer_word = signed'(write_count_now - fetch_word) > 32'sd1;

    // Lock and read
    // A lock starts reading in the cycle after the direct pointer steps.
    // Where the decision pointer still lags, the direct synchronizer caught
    // the write a cycle early, and the compensation register adds it back.
    always_comb begin
        fetch_enable = 1'b0;
        fetch_slot   = read_pointer[2:0];
        case (lock_state)
            WAIT_START: begin
                fetch_enable = adc_running & (direct_pointer != 4'd0);
                fetch_slot   = 3'd0;
            end
            LOCKED: begin
                fetch_enable = adc_running & !lost;
            end
            RELOCK: begin
                fetch_enable = adc_running & (direct_step != 4'd0) & newer_word;
                fetch_slot   = direct_pointer[2:0] - 3'd1;
            end
            default: begin
                fetch_enable = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_state     <= WAIT_START;
            read_pointer   <= 4'd0;
            compensation   <= 1'b0;
            fetch_valid    <= 1'b0;
            fetch_word     <= 32'd0;
            distance_known <= 1'b0;
            lock_distance  <= 4'd0;
        end else if (!adc_running) begin
            lock_state     <= WAIT_START;
            read_pointer   <= 4'd0;
            fetch_valid    <= 1'b0;
            fetch_word     <= 32'd0;
            distance_known <= 1'b0;
        end else begin
            fetch_valid <= fetch_enable;
            case (lock_state)
                WAIT_START: begin
                    if (fetch_enable) begin
                        lock_state     <= LOCKED;
                        read_pointer   <= 4'd1;
                        fetch_word     <= 32'd0;
                        compensation   <= decision_pointer != direct_pointer;
                        distance_known <= 1'b0;
                    end
                end
                LOCKED: begin
                    if (lost) begin
                        lock_state <= RELOCK;
                    end else begin
                        read_pointer   <= read_pointer + 4'd1;
                        fetch_word     <= fetch_word + 32'd1;
                        distance_known <= 1'b1;
                        lock_distance  <= distance;
                    end
                end
                RELOCK: begin
                    if (fetch_enable) begin
                        lock_state     <= LOCKED;
                        read_pointer   <= direct_pointer;
                        fetch_word     <= write_count_now - 32'd1;
                        compensation   <= decision_pointer != direct_pointer;
                        distance_known <= 1'b0;
                    end
                end
                default: begin
                    lock_state <= WAIT_START;
                end
            endcase
        end
    end

    // Read register
    // The slot was written at least three clk_core edges before the pointer
    // that allows the read, so the crossing into this register is stable.
    always_ff @(posedge clk_gated) begin
        if (fetch_enable) begin
            fetch_data <= storage[fetch_slot];
        end
    end

    // Compensation register
    always_ff @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= fetch_valid & !mismatch;
        end
    end

    always_ff @(posedge clk_gated) begin
        hold_word <= fetch_word;
        hold_data <= fetch_data[119:0];
    end

    // Output select
    always_comb begin
        if (compensation) begin
            read_valid = hold_valid;
            read_word  = hold_word;
            read_i     = hold_data[59:0];
            read_q     = hold_data[119:60];
        end else begin
            read_valid = fetch_valid & !mismatch;
            read_word  = fetch_word;
            read_i     = fetch_data[59:0];
            read_q     = fetch_data[119:60];
        end
    end

    // Timebase at the ingress output
    // DC removal and the derotator's two stages follow the read, and the
    // compensation register adds one more.
    assign timebase       = fetch_word - 32'd3 - {31'd0, compensation};
    assign timebase_valid = (lock_state == LOCKED);

    // Restart pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 1'b0;
        end else begin
            restart <= (adc_running_previous & !adc_running) | lost;
        end
    end

endmodule
