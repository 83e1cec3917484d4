// ============================================================================
// config_registers.sv : staging, write buffer and working registers
// ============================================================================

module config_registers (
    input  logic         clk,
    input  logic         rst_n,

    // Host link
    input  logic         config_write_enable,
    input  logic [5:0]   config_write_address,
    input  logic [31:0]  config_write_data,
    input  logic         config_commit,
    input  logic         config_discard,
    input  logic [6:0]   config_read_address,
    output logic [31:0]  config_read_data,
    input  logic [31:0]  timebase,

    // Sequencer
    input  logic         config_load,

    // Working copy
    output logic         cfg_control_automatic_gain,
    output logic         cfg_control_sts_present,
    output logic         cfg_control_carrier_tracking,
    output logic         cfg_control_timing_tracking,
    output logic         cfg_control_whole_cir,
    output logic [10:0]  cfg_acquisition_symbols,
    output logic [7:0]   cfg_acquisition_settling,
    output logic [7:0]   cfg_acquisition_attempts,
    output logic [5:0]   cfg_gain_manual,
    output logic [7:0]   cfg_gain_step_down,
    output logic [7:0]   cfg_gain_step_up,
    output logic [15:0]  cfg_gain_window_low,
    output logic [15:0]  cfg_gain_window_high,
    output logic [15:0]  cfg_frequency,
    output logic [3:0]   cfg_tracking_step,
    output logic [2:0]   cfg_scaling_cir_shift,
    output logic [2:0]   cfg_scaling_sts_shift,
    output logic [3:0]   cfg_scaling_demodulator_shift,
    output logic [7:0]   cfg_detection_multiplier,
    output logic [7:0]   cfg_detection_first_path_multiplier,
    output logic [15:0]  cfg_detection_floor,
    output logic [3:0]   cfg_sfd_length,
    output logic [7:0]   cfg_sfd_timeout,
    output logic [31:0]  cfg_sfd_pattern,
    output logic [5:0]   cfg_sts_blocks,
    output logic [7:0]   cfg_sts_ratio,
    output logic [7:0]   cfg_sts_tolerance,
    output logic [16:0]  cfg_sts_minimum,
    output logic [14:0]  cfg_scrambler_seed,
    output logic [9:0]   cfg_psdu_limit,
    output logic         cfg_adc_phase,
    output logic [253:0] cfg_code,
    output logic [127:0] cfg_sts_key,
    output logic [127:0] cfg_sts_counter
);

    localparam int REGISTERS = 32;

    localparam logic [6:0] TIMEBASE_ADDRESS = 7'h40;

    // Bits that hold a field, by address
    localparam logic [31:0] FIELD_MASK [REGISTERS] = '{
        32'h0000_001F,    // 0x00 CONTROL
        32'hFFFF_07FF,    // 0x01 ACQUISITION
        32'h00FF_FF3F,    // 0x02 GAIN
        32'hFFFF_FFFF,    // 0x03 GAIN_WINDOW
        32'h0000_FFFF,    // 0x04 FREQUENCY
        32'h0000_000F,    // 0x05 TRACKING
        32'h000F_0707,    // 0x06 SCALING
        32'hFFFF_FFFF,    // 0x07 DETECTION
        32'h00FF_000F,    // 0x08 SFD
        32'hFFFF_FFFF,    // 0x09 SFD_PATTERN
        32'h00FF_FF3F,    // 0x0A STS
        32'h0001_FFFF,    // 0x0B STS_MINIMUM
        32'h0000_7FFF,    // 0x0C SCRAMBLER
        32'h0000_03FF,    // 0x0D PSDU_LIMIT
        32'h0000_0001,    // 0x0E ADC_PHASE
        32'h0000_0000,    // 0x0F
        32'hFFFF_FFFF,    // 0x10 CODE0
        32'hFFFF_FFFF,    // 0x11 CODE1
        32'hFFFF_FFFF,    // 0x12 CODE2
        32'hFFFF_FFFF,    // 0x13 CODE3
        32'hFFFF_FFFF,    // 0x14 CODE4
        32'hFFFF_FFFF,    // 0x15 CODE5
        32'hFFFF_FFFF,    // 0x16 CODE6
        32'h3FFF_FFFF,    // 0x17 CODE7
        32'hFFFF_FFFF,    // 0x18 STS_KEY0
        32'hFFFF_FFFF,    // 0x19 STS_KEY1
        32'hFFFF_FFFF,    // 0x1A STS_KEY2
        32'hFFFF_FFFF,    // 0x1B STS_KEY3
        32'hFFFF_FFFF,    // 0x1C STS_COUNTER0
        32'hFFFF_FFFF,    // 0x1D STS_COUNTER1
        32'hFFFF_FFFF,    // 0x1E STS_COUNTER2
        32'hFFFF_FFFF     // 0x1F STS_COUNTER3
    };

    localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
        32'h0000_0003,
        32'h0404_0010,
        32'h0001_0220,
        32'h3C00_1900,
        32'h0000_0000,
        32'h0000_0001,
        32'h0000_0303,
        32'h0020_2030,
        32'h0040_0008,
        32'h0000_0000,
        32'h0004_4004,
        32'h0000_0100,
        32'h0000_7FFF,
        32'h0000_03FF,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000,
        32'h0000_0000
    };

    logic [31:0]          buffered [REGISTERS];
    logic [31:0]          staging  [REGISTERS];
    logic [31:0]          working  [REGISTERS];
    logic [REGISTERS-1:0] pending;
    logic [REGISTERS-1:0] write_hit;
    logic [REGISTERS-1:0] commit_hit;
    logic [31:0]          commit_value [REGISTERS];

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    // A packet's words wait here until its last word commits them, and a new
    // write packet first drops whatever a cut packet left behind.
    always_comb begin
        for (int r = 0; r < REGISTERS; r++) begin
            write_hit[r]    = config_write_enable & (config_write_address == 6'(r));
            commit_hit[r]   = config_commit & (pending[r] | write_hit[r]);
            commit_value[r] = write_hit[r] ? config_write_data : buffered[r];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else if (config_commit || config_discard) begin
            pending <= '0;
        end else begin
            pending <= pending | write_hit;
        end
    end

    // ------------------------------------------------------------------------
    // Register bits
    // ------------------------------------------------------------------------

    // Unused bits get no flop and read as zero
    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
        for (genvar b = 0; b < 32; b++) begin : g_bit
            if (FIELD_MASK[r][b]) begin : g_field
                always_ff @(posedge clk) begin
                    if (write_hit[r]) begin
                        buffered[r][b] <= config_write_data[b];
                    end
                end

                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        staging[r][b] <= RESET_VALUE[r][b];
                    end else if (commit_hit[r]) begin
                        staging[r][b] <= commit_value[r][b];
                    end
                end

                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        working[r][b] <= RESET_VALUE[r][b];
                    end else if (config_load) begin
                        working[r][b] <= staging[r][b];
                    end
                end
            end else begin : g_empty
                assign buffered[r][b] = 1'b0;
                assign staging[r][b]  = 1'b0;
                assign working[r][b]  = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    always_comb begin
        if (config_read_address == TIMEBASE_ADDRESS) begin
            config_read_data = timebase;
        end else if (config_read_address < 7'(REGISTERS)) begin
            config_read_data = staging[config_read_address[4:0]];
        end else begin
            config_read_data = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Working fields
    // ------------------------------------------------------------------------

    assign cfg_control_automatic_gain          = working[5'h00][0];
    assign cfg_control_sts_present             = working[5'h00][1];
    assign cfg_control_carrier_tracking        = working[5'h00][2];
    assign cfg_control_timing_tracking         = working[5'h00][3];
    assign cfg_control_whole_cir               = working[5'h00][4];

    assign cfg_acquisition_symbols             = working[5'h01][10:0];
    assign cfg_acquisition_settling            = working[5'h01][23:16];
    assign cfg_acquisition_attempts            = working[5'h01][31:24];

    assign cfg_gain_manual                     = working[5'h02][5:0];
    assign cfg_gain_step_down                  = working[5'h02][15:8];
    assign cfg_gain_step_up                    = working[5'h02][23:16];
    assign cfg_gain_window_low                 = working[5'h03][15:0];
    assign cfg_gain_window_high                = working[5'h03][31:16];

    assign cfg_frequency                       = working[5'h04][15:0];
    assign cfg_tracking_step                   = working[5'h05][3:0];

    assign cfg_scaling_cir_shift               = working[5'h06][2:0];
    assign cfg_scaling_sts_shift               = working[5'h06][10:8];
    assign cfg_scaling_demodulator_shift       = working[5'h06][19:16];

    assign cfg_detection_multiplier            = working[5'h07][7:0];
    assign cfg_detection_first_path_multiplier = working[5'h07][15:8];
    assign cfg_detection_floor                 = working[5'h07][31:16];

    assign cfg_sfd_length                      = working[5'h08][3:0];
    assign cfg_sfd_timeout                     = working[5'h08][23:16];
    assign cfg_sfd_pattern                     = working[5'h09];

    assign cfg_sts_blocks                      = working[5'h0A][5:0];
    assign cfg_sts_ratio                       = working[5'h0A][15:8];
    assign cfg_sts_tolerance                   = working[5'h0A][23:16];
    assign cfg_sts_minimum                     = working[5'h0B][16:0];

    assign cfg_scrambler_seed                  = working[5'h0C][14:0];
    assign cfg_psdu_limit                      = working[5'h0D][9:0];
    assign cfg_adc_phase                       = working[5'h0E][0];

    // Chip j of the code sits in bits 2j+1:2j, sixteen chips a register
    assign cfg_code = {working[5'h17][29:0], working[5'h16], working[5'h15], working[5'h14],
                       working[5'h13], working[5'h12], working[5'h11], working[5'h10]};

    assign cfg_sts_key     = {working[5'h1B], working[5'h1A], working[5'h19], working[5'h18]};
    assign cfg_sts_counter = {working[5'h1F], working[5'h1E], working[5'h1D], working[5'h1C]};

endmodule
