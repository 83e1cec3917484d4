-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv
rtl/accumulator.sv
rtl/aes_key_expansion.sv
rtl/aes_round.sv
rtl/aes_sbox.sv
rtl/async_fifo.sv
rtl/bank_slice.sv
rtl/bank_sram.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/config_copy.sv
rtl/config_registers.sv
rtl/correlator.sv
rtl/correlator_broadcast.sv
rtl/correlator_control.sv
rtl/correlator_lane.sv
rtl/correlator_writeback.sv
rtl/danburite_rxb.sv
rtl/dc_estimator.sv
rtl/dc_removal.sv
rtl/decoder.sv
rtl/decoder_divider.sv
rtl/decoder_north.sv
rtl/decoder_sfd_detect.sv
rtl/decoder_south.sv
rtl/demodulator.sv
rtl/derotator.sv
rtl/derotator_table.sv
rtl/despreader.sv
rtl/gain_loop.sv
rtl/gf64_inverse.sv
rtl/gf64_multiply.sv
rtl/host_link.sv
rtl/host_mac_side.sv
rtl/host_parser.sv
rtl/ingress.sv
rtl/ingress_capture.sv
rtl/ingress_fifo.sv
rtl/leading_edge.sv
rtl/leading_edge_scan.sv
rtl/phr_check.sv
rtl/psdu_sram.sv
rtl/psdu_writer.sv
rtl/report_builder.sv
rtl/reset_sync.sv
rtl/restoring_divider.sv
rtl/rs_decoder.sv
rtl/rs_error_search.sv
rtl/rs_key_solver.sv
rtl/rs_symbol_buffer.sv
rtl/rs_syndrome.sv
rtl/sequencer.sv
rtl/sts_generator.sv
rtl/sync_bit.sv
rtl/timing_tracker.sv
rtl/viterbi_decoder.sv
tb/danburite_rxb_tb.sv
tb/enable_duty_monitor.sv
