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
    logic [3:0]   write_pointer_next;
    logic [3:0]   write_gray;
    logic [3:0]   write_gray_early;

    assign write_pointer_next = capture_valid ? write_pointer + 4'd1 : 4'd0;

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
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Early copy of the pointer
    // The falling edge ahead of each write takes the pointer that the write
    // will give, so this copy changes half a clk_adc period before the slot
    // is written. With the clk_adc edge in the half period before the
    // clk_core edge, the core still first sees it at the edge after the
    // write, as it sees the direct pointer in the other half.
    always_ff @(negedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            write_gray_early <= 4'd0;
        end else begin
            write_gray_early <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // ========================================================================
    // Core side
    // ========================================================================

    logic         adc_running;
    logic         adc_running_previous;
    logic [3:0]   direct_gray;
    logic [3:0]   early_gray;
    logic [3:0]   direct_pointer;
    logic [3:0]   early_pointer;
    logic [3:0]   decision_pointer;
    logic [3:0]   decision_previous;
    logic [3:0]   decision_step;
    logic         phase_previous;
    logic         phase_change;
    logic [31:0]  write_count;
    logic [31:0]  write_count_now;
    lock_state_t  lock_state;
    logic [3:0]   read_pointer;
    logic         fetch_valid;
    logic [31:0]  fetch_word;
    logic [123:0] fetch_data;
    logic         mismatch;
    logic         drift;
    logic         lost;
    logic [3:0]   distance;
    logic         newer_word;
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
        ) u_early_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (write_gray_early[bit_index]),
            .data_out (early_gray[bit_index])
        );
    end

    // Gray to binary
    assign direct_pointer = direct_gray ^ (direct_gray >> 1) ^ (direct_gray >> 2) ^ (direct_gray >> 3);
    assign early_pointer  = early_gray ^ (early_gray >> 1) ^ (early_gray >> 2) ^ (early_gray >> 3);

    // Decision pointer
    // A start that changes the working phase moves the read to the newest
    // word of the other copy in the next cycle. The two copies are caught at
    // most one edge apart, so the read goes on, repeats its last word or
    // skips one, and the distance check sits out that cycle.
    assign decision_pointer = cfg_adc_phase ? early_pointer : direct_pointer;
    assign phase_change     = cfg_adc_phase != phase_previous;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_previous <= 1'b0;
        end else begin
            phase_previous <= cfg_adc_phase;
        end
    end

    // Words written, as seen through the decision pointer
    assign decision_step   = decision_pointer - decision_previous;
    assign write_count_now = write_count + {28'd0, decision_step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_previous    <= 4'd0;
            write_count          <= 32'd0;
            adc_running_previous <= 1'b0;
        end else if (!adc_running) begin
            decision_previous    <= 4'd0;
            write_count          <= 32'd0;
            adc_running_previous <= 1'b0;
        end else begin
            decision_previous    <= decision_pointer;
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
    // breaking the count, so the read must stay one word behind the decision
    // pointer.
    assign distance = decision_pointer - read_pointer;
    assign drift    = (lock_state == LOCKED) & !phase_change & (distance != 4'd1);
    assign lost     = mismatch | drift;

    // A relock takes only a word newer than the last one read
    assign newer_word = signed'(write_count_now - fetch_word) > 32'sd1;

    // Lock and read
    // Each lock reads the newest word in the cycle in which the decision
    // pointer steps, which fixes the latency for the working phase.
    always_comb begin
        fetch_enable = 1'b0;
        fetch_slot   = read_pointer[2:0];
        case (lock_state)
            WAIT_START: begin
                fetch_enable = adc_running & (decision_pointer != 4'd0);
                fetch_slot   = 3'd0;
            end
            LOCKED: begin
                fetch_enable = adc_running & !lost;
                if (phase_change) begin
                    fetch_slot = decision_pointer[2:0] - 3'd1;
                end
            end
            RELOCK: begin
                fetch_enable = adc_running & (decision_step != 4'd0) & newer_word;
                fetch_slot   = decision_pointer[2:0] - 3'd1;
            end
            default: begin
                fetch_enable = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_state   <= WAIT_START;
            read_pointer <= 4'd0;
            fetch_valid  <= 1'b0;
            fetch_word   <= 32'd0;
        end else if (!adc_running) begin
            lock_state   <= WAIT_START;
            read_pointer <= 4'd0;
            fetch_valid  <= 1'b0;
            fetch_word   <= 32'd0;
        end else begin
            fetch_valid <= fetch_enable;
            case (lock_state)
                WAIT_START: begin
                    if (fetch_enable) begin
                        lock_state   <= LOCKED;
                        read_pointer <= 4'd1;
                        fetch_word   <= 32'd0;
                    end
                end
                LOCKED: begin
                    if (lost) begin
                        lock_state <= RELOCK;
                    end else if (phase_change) begin
                        read_pointer <= decision_pointer;
                        fetch_word   <= write_count_now - 32'd1;
                    end else begin
                        read_pointer <= read_pointer + 4'd1;
                        fetch_word   <= fetch_word + 32'd1;
                    end
                end
                RELOCK: begin
                    if (fetch_enable) begin
                        lock_state   <= LOCKED;
                        read_pointer <= decision_pointer;
                        fetch_word   <= write_count_now - 32'd1;
                    end
                end
                default: begin
                    lock_state <= WAIT_START;
                end
            endcase
        end
    end

    // Read register
    // The slot was written at least two and a half clk_core periods before
    // the read, three at the calibrated phase, so the crossing into this
    // register is stable.
    always_ff @(posedge clk_gated) begin
        if (fetch_enable) begin
            fetch_data <= storage[fetch_slot];
        end
    end

    // Output
    assign read_valid = fetch_valid & !mismatch;
    assign read_word  = fetch_word;
    assign read_i     = fetch_data[59:0];
    assign read_q     = fetch_data[119:60];

    // Timebase at the ingress output, after DC removal and the derotator's
    // two stages
    assign timebase       = fetch_word - 32'd3;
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
