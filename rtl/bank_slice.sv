// ============================================================================
// bank_slice.sv : port selects and sum path of one bank
// ============================================================================

module bank_slice (
    input  logic        clk,
    input  logic        rst_n,

    // Port 1 requests
    input  logic        read_owner_accumulator,
    input  logic        accumulator_read_enable,
    input  logic [6:0]  accumulator_read_address,
    input  logic        shared_read_enable,
    input  logic [7:0]  shared_read_address,

    // Port 1 pins and data
    output logic        sram_read_enable,
    output logic [7:0]  sram_read_address,
    input  logic [31:0] sram_read_data,
    output logic [31:0] read_data,

    // Sum path into this bank
    input  logic [31:0] previous_read_data,
    input  logic        sample_valid,
    input  logic [5:0]  sample_i,
    input  logic [5:0]  sample_q,
    input  logic        accumulator_write_enable,
    input  logic        accumulator_write_first,
    input  logic [6:0]  accumulator_write_address,

    // Port 0 requests and pins
    input  logic        write_owner_correlator,
    input  logic        correlator_write_enable,
    input  logic [7:0]  correlator_write_address,
    input  logic [31:0] correlator_write_data,
    output logic        sram_write_enable,
    output logic [7:0]  sram_write_address,
    output logic [31:0] sram_write_data
);

    // ========================================================================
    // Read half
    // ========================================================================

    logic       own_read_enable;
    logic [6:0] own_read_address;
    logic       read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_read_enable <= 1'b0;
        end else begin
            own_read_enable <= accumulator_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        own_read_address <= accumulator_read_address;
    end

    // Port 1 select
    always_comb begin
        if (read_owner_accumulator) begin
            sram_read_enable  = own_read_enable;
            sram_read_address = {1'b0, own_read_address};
        end else begin
            sram_read_enable  = shared_read_enable;
            sram_read_address = shared_read_address;
        end
    end

    // Read data, valid after the falling edge of the cycle after the address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= sram_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= sram_read_data;
        end
    end

    // ========================================================================
    // Write half
    // ========================================================================

    logic [31:0] previous_sum;
    logic        lane_valid;
    logic [5:0]  lane_i;
    logic [5:0]  lane_q;
    logic        own_write_enable;
    logic [6:0]  own_write_address;
    logic [31:0] own_write_data;
    logic [15:0] sum_i;
    logic [15:0] sum_q;

    // Register between the halves
    always_ff @(posedge clk) begin
        previous_sum <= previous_read_data;
        lane_i       <= sample_i;
        lane_q       <= sample_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= sample_valid;
        end
    end

    // Add, or write the sample alone in the first symbol
    always_comb begin
        if (accumulator_write_first) begin
            sum_i = 16'(signed'(lane_i));
            sum_q = 16'(signed'(lane_q));
        end else begin
            sum_i = previous_sum[15:0] + 16'(signed'(lane_i));
            sum_q = previous_sum[31:16] + 16'(signed'(lane_q));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_write_enable <= 1'b0;
        end else begin
            own_write_enable <= accumulator_write_enable & lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        own_write_address <= accumulator_write_address;
        own_write_data    <= {sum_q, sum_i};
    end

    // Port 0 select
    always_comb begin
        if (write_owner_correlator) begin
            sram_write_enable  = correlator_write_enable;
            sram_write_address = correlator_write_address;
            sram_write_data    = correlator_write_data;
        end else begin
            sram_write_enable  = own_write_enable;
            sram_write_address = {1'b0, own_write_address};
            sram_write_data    = own_write_data;
        end
    end

endmodule
