.. ============================================================================
.. units.rst : unit boundaries inside the block
.. ============================================================================

=============================
Danburite-RXB unit boundaries
=============================

This document fixes the signals between the units of the Danburite-RXB design
plan, section 1.1, so that each unit can be built and tested alone. Every unit
has ``clk`` (its region's clock) and ``rst_n`` (its domain's synchronized
reset, active low, asynchronous assertion). Units with two regions take
``clk_north`` and ``clk_south``. The ingress takes ``clk_adc``, ``clk`` (the
ungated core clock of its FIFO pointers and lock) and ``clk_gated`` (the
accumulator region's clock of its datapath). The host link takes ``clk_mac``,
``clk`` (parser and FIFO pointers) and ``report_clk`` (the report region's
clock of the builder and the outbound FIFO storage). All outputs between units
are registered unless marked combinational. A pulse is one cycle of its clock.

1 Common buses
==============

The sample stream leaves the ingress on the accumulator region's clock, one
word a cycle, with fixed latency.

================== ===== ======================================================
Signal             Width Meaning
================== ===== ======================================================
``sample_valid``   1     a word is present (0 while the ingress restarts and
                         for five edges after its region starts)
``sample_word``    32    timebase index of the word
``sample_i``       60    derotated, DC-free I, sample k in bits 6k+5:6k
``sample_q``       60    derotated, DC-free Q
================== ===== ======================================================

The bank read bus is shared by every unit that reads the banks on port 1. The
requester that owns port 1 (section 8.3 of the plan) drives a read in cycle
t, and the data of all ten banks is on ``bank_read_data`` in cycle t + 2.

======================= ===== =================================================
Signal                  Width Meaning
======================= ===== =================================================
``bank_read_enable``    1     read request, one address for every bank
``bank_read_address``   8     word address
``bank_read_data``      320   bank b's word in bits 32b+31:32b (registered)
======================= ===== =================================================

The correlator writes the banks on port 0 through a bus of ten independent
bank writes.

======================= ===== =================================================
Signal                  Width Meaning
======================= ===== =================================================
``bank_write_enable``   10    bank b writes this cycle
``bank_write_address``  80    bank b's address in bits 8b+7:8b
``bank_write_data``     320   bank b's word in bits 32b+31:32b
======================= ===== =================================================

2 Configuration
===============

``u_config`` holds the write buffer and the staging copy of every register of
the interface datasheet, section 8, on the configuration region's clock. It
drives the staging fields by name: the register's name in lower case, then
the field's, after ``staged_``, for example ``staged_acquisition_symbols`` (11
bits), ``staged_code`` (254 bits, chip j in bits 2j+1:2j),
``staged_sfd_pattern`` (32), ``staged_sts_key`` (128), ``staged_sts_counter``
(128), ``staged_frequency`` (16) and ``staged_control_sts_present``.

Every unit that uses a field keeps its own working copy (module
``config_copy``, reset to the register's reset value) on its own region's
clock, and uses it under the name with ``cfg_`` in place of ``staged_``. The
copies load only on ``config_load``, a pulse from the sequencer at a start,
and every region that holds a copy is enabled in that cycle. The correlator's
copy (``cfg_code``, ``cfg_scaling_cir_shift``, ``cfg_scaling_sts_shift``) is
``u_correlator_config`` at the top, on the north half's clock. The host link
writes staging registers through the signals below.

======================== ===== ================================================
Signal                   Width Meaning
======================== ===== ================================================
``config_write_enable``  1     write staging register
``config_write_address`` 6     register address
``config_write_data``    32    value
``config_commit``        1     make the packet's buffered writes visible
``config_discard``       1     drop the writes of a cut packet
``config_access``        1     combinational: a write, commit or discard
                               follows in the next cycle
``config_read_address``  7     staging register (0x40: timebase) to read
``config_read_data``     32    combinational read data
======================== ===== ================================================

3 Sequencer links
=================

The sequencer owns the phase, the timebase of the core (``core_time``, 32 bits,
counting every ``clk_core`` cycle from the core reset) and the nine enable
registers ``enable_accumulator``, ``enable_correlator_north``,
``enable_correlator_south``, ``enable_sts``, ``enable_leading_edge``,
``enable_decoder_north``, ``enable_decoder_south``, ``enable_configuration``
and ``enable_report``, which go straight to the gates, and
``ingress_clock_on``, a copy of ``enable_accumulator`` for the ingress. It
selects the bank port owners with ``port1_owner`` (2 bits:
0 accumulator, 1 correlator, 2 leading edge, 3 host link) and ``port0_owner``
(1 bit: 0 accumulator, 1 correlator).

================================ ====================================================
Unit                             Start, done and results
================================ ====================================================
ingress                          ``ingress_clock_on``; back: ``timebase`` (32,
                                 combinational, the word at the ingress output)
                                 with ``timebase_valid``, both ungated;
                                 ``rx_word0`` (32), ``derotator_load`` pulse in the
                                 cycle before word W0 enters the derotator,
                                 ``gain_run``, ``gain_freeze``; back:
                                 ``gain_step`` pulse, ``ingress_restart`` pulse,
                                 ``word0_time`` (core time when W0 passed),
                                 ``frequency`` (16, current F)
ingress, from decoder            ``frequency_adjust`` pulse with
                                 ``frequency_adjust_delta`` (16, signed) and
                                 ``frequency_adjust_word`` (32): apply from that word
accumulator                      ``accumulate_start`` pulse with
                                 ``accumulate_symbol`` (11, first absolute symbol)
                                 and ``accumulate_count`` (11); ``accumulate_restart``
                                 pulse (gain step); back: ``accumulate_done`` pulse,
                                 ``accumulate_last_symbol`` (12), ``accumulate_taken`` (11)
correlator                       ``correlate_start`` pulse with ``correlate_rotation``
                                 (4, 6S mod 10); ``lags_start`` pulse with
                                 ``lags_first_sample`` (35, t_sts + d0), ``lags_pulses``
                                 (13); ``lags_write`` pulse; back:
                                 ``correlate_done``, ``lags_done`` and
                                 ``lags_written`` pulses
STS generator                    ``sts_start`` pulse, ``sts_blocks`` (6); the
                                 correlator takes ``sts_block`` (128) with
                                 ``sts_block_valid`` / ``sts_block_ready``
leading edge                     ``edge_start_cir``, ``edge_start_lags``,
                                 ``edge_start_divide`` pulses; back: ``edge_done``
                                 pulse, ``edge_detected``, ``edge_peak_tap`` (10),
                                 ``edge_first_tap`` (10), ``edge_peak_magnitude``
                                 (17), ``edge_noise`` (17), ``edge_lag_first`` (7),
                                 ``edge_lag_peak_magnitude`` (17), ``edge_sts_ok``,
                                 ``edge_fraction`` (8)
decoder                          ``sfd_start`` pulse with ``sfd_first_symbol`` (12),
                                 ``rx_word0``, ``data_tap`` (10, k_pk); back:
                                 ``sfd_found`` pulse with ``sfd_symbol`` (12) and
                                 ``timing_offset`` (8, signed, o at the STS start),
                                 ``decode_done`` pulse with ``decode_status`` (8),
                                 ``phr_bits`` (13), ``psdu_length`` (10); the
                                 decoder starts the data by itself at t_phr, which
                                 it computes from ``sfd_symbol`` and the STS length,
                                 after ``data_grant`` (PSDU buffer free)
all units above but ingress      ``reception_stop`` pulse in the first cycle of the
                                 report phase: back to idle (section 5)
host link                        ``report_start`` pulse with the report fields;
                                 back: ``report_cir_done`` (CIR window read),
                                 ``frame_released`` pulse (last PSDU read, or frame
                                 dropped by a MAC reset), ``report_busy``
                                 (combinational, builder has work or a pulse to
                                 clear), ``response_request`` (a read response
                                 follows); ``rx_start_request`` pulse with
                                 ``rx_start_word`` (32), ``rx_stop_request``,
                                 ``config_access``
================================ ====================================================

4 Memories
==========

The top holds ``u_bank0`` to ``u_bank9`` (wrapper ``bank_sram``) and
``u_psdu_buffer`` (wrapper ``psdu_sram``). The accumulator owns the bank
slices, which select port 1 and port 0 by the owners above, and drives the
SRAM pins. The decoder drives port 0 of the PSDU buffer and the host link its
port 1. Read data of an SRAM is valid after the falling edge of the cycle
after the address, and is registered on the next rising edge.

5 Timing rules between units
============================

The following rules hold at the unit boundaries. The sequencer keeps them.

* ``lags_start`` comes at least one cycle before the word that holds sample
  t0 = ``lags_first_sample``, which is even. STS block 0 reaches the correlator
  before that word, and each later block within 90 cycles of a sign buffer
  freeing (the generator needs 12 cycles a block).
* ``lags_write`` comes after ``lags_done``, which pulses about seven cycles
  after the last STS word.
* Bit 0 of ``correlate_rotation`` is ignored (the rotation 6S mod 10 is even).
* ``sts_blocks`` of 0 gives no blocks, and a new ``sts_start`` abandons a run.
* A start pulse restarts the leading edge. Its divide uses the threshold and
  magnitudes of the last search.
* ``sfd_start`` comes at least 30 cycles before the word that holds the first
  chip of ``sfd_first_symbol``.
* Every reception ends with a ``reception_stop`` pulse in the first cycle of
  the report phase. The regions that were on when the reception ended stay
  enabled through that cycle. On the pulse the accumulator, correlator,
  leading edge and decoder return to idle, and the STS generator takes
  ``sts_start`` with ``sts_blocks`` of 0. No start pulse is sent in the cycle
  in which a reception ends, and a reception that has ended gets no
  ``data_grant``.
