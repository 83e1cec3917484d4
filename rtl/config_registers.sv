// ============================================================================
// config_registers.sv : write buffer and staging registers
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

    // Staged fields
    output logic         staged_control_automatic_gain,
    output logic         staged_control_sts_present,
    output logic         staged_control_carrier_tracking,
    output logic         staged_control_timing_tracking,
    output logic         staged_control_whole_cir,
    output logic [10:0]  staged_acquisition_symbols,
    output logic [7:0]   staged_acquisition_settling,
    output logic [7:0]   staged_acquisition_attempts,
    output logic [5:0]   staged_gain_manual,
    output logic [7:0]   staged_gain_step_down,
    output logic [7:0]   staged_gain_step_up,
    output logic [15:0]  staged_gain_window_low,
    output logic [15:0]  staged_gain_window_high,
    output logic [15:0]  staged_frequency,
    output logic [3:0]   staged_tracking_step,
    output logic [2:0]   staged_scaling_cir_shift,
    output logic [2:0]   staged_scaling_sts_shift,
    output logic [3:0]   staged_scaling_demodulator_shift,
    output logic [7:0]   staged_detection_multiplier,
    output logic [7:0]   staged_detection_first_path_multiplier,
    output logic [15:0]  staged_detection_floor,
    output logic [3:0]   staged_sfd_length,
    output logic [7:0]   staged_sfd_timeout,
    output logic [31:0]  staged_sfd_pattern,
    output logic [5:0]   staged_sts_blocks,
    output logic [7:0]   staged_sts_ratio,
    output logic [7:0]   staged_sts_tolerance,
    output logic [16:0]  staged_sts_minimum,
    output logic [14:0]  staged_scrambler_seed,
    output logic [9:0]   staged_psdu_limit,
    output logic         staged_adc_phase,
    output logic [253:0] staged_code,
    output logic [127:0] staged_sts_key,
    output logic [127:0] staged_sts_counter
);

    localparam int REGISTERS = 32;

    localparam logic [6:0] TIMEBASE_ADDRESS = 7'h40;
    localparam logic [6:0] STS_KEY_FIRST    = 7'h18;
    localparam logic [6:0] STS_KEY_LAST     = 7'h1B;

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
            end else begin : g_empty
                assign buffered[r][b] = 1'b0;
                assign staging[r][b]  = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The STS key is write-only, so its four addresses read as zero
    always_comb begin
        if (config_read_address == TIMEBASE_ADDRESS) begin
            config_read_data = timebase;
        end else if (config_read_address >= STS_KEY_FIRST && config_read_address <= STS_KEY_LAST) begin
            config_read_data = '0;
        end else if (config_read_address < 7'(REGISTERS)) begin
            config_read_data = staging[config_read_address[4:0]];
        end else begin
            config_read_data = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Staged fields
    // ------------------------------------------------------------------------

    assign staged_control_automatic_gain          = staging[5'h00][0];
    assign staged_control_sts_present             = staging[5'h00][1];
    assign staged_control_carrier_tracking        = staging[5'h00][2];
    assign staged_control_timing_tracking         = staging[5'h00][3];
    assign staged_control_whole_cir               = staging[5'h00][4];

    assign staged_acquisition_symbols             = staging[5'h01][10:0];
    assign staged_acquisition_settling            = staging[5'h01][23:16];
    assign staged_acquisition_attempts            = staging[5'h01][31:24];

    assign staged_gain_manual                     = staging[5'h02][5:0];
    assign staged_gain_step_down                  = staging[5'h02][15:8];
    assign staged_gain_step_up                    = staging[5'h02][23:16];
    assign staged_gain_window_low                 = staging[5'h03][15:0];
    assign staged_gain_window_high                = staging[5'h03][31:16];

    assign staged_frequency                       = staging[5'h04][15:0];
    assign staged_tracking_step                   = staging[5'h05][3:0];

    assign staged_scaling_cir_shift               = staging[5'h06][2:0];
    assign staged_scaling_sts_shift               = staging[5'h06][10:8];
    assign staged_scaling_demodulator_shift       = staging[5'h06][19:16];

    assign staged_detection_multiplier            = staging[5'h07][7:0];
    assign staged_detection_first_path_multiplier = staging[5'h07][15:8];
    assign staged_detection_floor                 = staging[5'h07][31:16];

    assign staged_sfd_length                      = staging[5'h08][3:0];
    assign staged_sfd_timeout                     = staging[5'h08][23:16];
    assign staged_sfd_pattern                     = staging[5'h09];

    assign staged_sts_blocks                      = staging[5'h0A][5:0];
    assign staged_sts_ratio                       = staging[5'h0A][15:8];
    assign staged_sts_tolerance                   = staging[5'h0A][23:16];
    assign staged_sts_minimum                     = staging[5'h0B][16:0];

    assign staged_scrambler_seed                  = staging[5'h0C][14:0];
    assign staged_psdu_limit                      = staging[5'h0D][9:0];
    assign staged_adc_phase                       = staging[5'h0E][0];

    // Chip j of the code sits in bits 2j+1:2j, sixteen chips a register
    assign staged_code = {staging[5'h17][29:0], staging[5'h16], staging[5'h15], staging[5'h14],
                          staging[5'h13], staging[5'h12], staging[5'h11], staging[5'h10]};

    assign staged_sts_key     = {staging[5'h1B], staging[5'h1A], staging[5'h19], staging[5'h18]};
    assign staged_sts_counter = {staging[5'h1F], staging[5'h1E], staging[5'h1D], staging[5'h1C]};

endmodule
