// ============================================================================
// ingress_capture.sv : ADC bus capture with word count
// ============================================================================

module ingress_capture (
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic        rst_core_n,
    input  logic [59:0] adc_i,
    input  logic [59:0] adc_q,
    output logic        capture_valid,
    output logic [3:0]  capture_count,
    output logic [59:0] capture_i,
    output logic [59:0] capture_q
);

    logic core_released;

    // Core reset into clk_adc
    // The synchronizer is cleared by the core reset rather than by rst_adc_n.
    // It then follows the core while the ADC side is held, so word 0 falls on
    // the third edge after the later of the two releases in either order.
    sync_bit #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_core_released (
        .clk      (clk_adc),
        .rst_n    (rst_core_n),
        .data_in  (1'b1),
        .data_out (core_released)
    );

    // Start and word count
    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            capture_valid <= 1'b0;
            capture_count <= 4'd0;
        end else if (!core_released) begin
            capture_valid <= 1'b0;
            capture_count <= 4'd0;
        end else begin
            capture_valid <= 1'b1;
            capture_count <= capture_count + {3'd0, capture_valid};
        end
    end

    // Bus registers
    always_ff @(posedge clk_adc) begin
        capture_i <= adc_i;
        capture_q <= adc_q;
    end

endmodule
