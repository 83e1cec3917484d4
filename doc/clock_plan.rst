.. ============================================================================
.. clock_plan.rst : clk_core trunk, regional gates and measured figures
.. ============================================================================

========================
Danburite-RXB clock plan
========================

1 Design
========

``clk_core`` enters at its port on the west edge, just below the keep-out,
and passes the scan clock mux ``u_clock_mux_core`` (``mux2_4``, A0
``clk_core``, A1 ``clk_scan``, S ``test_mode``) beside the port. A trunk of
two ``clkinv_16`` stages, one beside the mux and one 1,535 um away at the
hub, carries it to the centre of the ``clk_core`` sinks (1,412.7,
1,385.6 um), in the array channel between the second and third bank
columns. The trunk's long wire and the first level of every tree take the
tree builder's wide-spacing rule. The nine regional gates (``sdlclkp_4``),
their enable registers and the ``clkbuf_16`` root of the ungated tree stand
at the hub, so every gate takes the trunk at the same time.

Below each gate the tree builder balances the leaves with ``clkinv_16`` and
``clkbuf_16`` cells, in clusters of up to 64 sinks within 500 um, aiming at
0.22 ns of clock-pin slew at the slow corner. Delay cells (``clkdlybuf4s``)
right behind the faster gates bring every leaf tree to the estimated latency
of the slowest. On the routed database the ECO stage moves a flop that lies
over 400 um from its leaf driver to a nearer leaf of the same tree, depth
and polarity, and gives a twin to each leaf driver whose slew at the slow
corner passes 0.205 ns, so that no clock pin passes 150 ps at the typical
corner (8 flops moved and 33 leaves split in layout run 41). ``scan_en`` drives each gate's SCE pin and holds it open
while the chains shift. ``clk_adc`` and ``clk_mac`` have trees of their own
below their muxes, and ``clk_scan`` has a ``clkbuf_16`` at its port.

2 Gates and enables
===================

The gates, their leaves in layout run 41, and the duty of each enable in the
testbench's workload run (four back-to-back receptions with frames, from
``make duty``) are listed below.

=========================== ====================================== ====== ======
Gate                        Region                                 Leaves Duty
=========================== ====================================== ====== ======
``u_gate_accumulator``      ingress core side, rotator, bank       3,327  95.0%
                            slices
``u_gate_correlator_north`` correlator, even taps, working copy    4,018  28.8%
``u_gate_correlator_south`` correlator, odd taps                   3,263  28.8%
``u_gate_sts``              STS generator                          693    3.8%
``u_gate_leading_edge``     leading edge                           1,082  1.8%
``u_gate_decoder_north``    Viterbi, RS, PSDU writer               1,221  51.9%
``u_gate_decoder_south``    despreader, demodulator                991    51.9%
``u_gate_configuration``    write buffer, staging registers        1,565  0.3%
``u_gate_report``           report builder, outbound FIFO storage  701    0.6%
=========================== ====================================== ====== ======

Each enable is named after its gate (``enable_accumulator`` and so on) and
comes from one sequencer register beside the gate. The leaves include the
gates' own flops and the clock pins behind them.

The ungated tree drives 1,267 sinks: the sequencer, the host parser, the
crossing ends on the ``clk_core`` side (FIFO pointers, their synchronizers
and the synchronous clears from the other side's reset), the ingress FIFO's
read pointer, lock and word count, the core reset synchronizer and the 22
clock pins of the eleven SRAMs. So 16,861 of the 18,106 ``clk_core`` flops
(93.1%) lie behind a regional gate, against a goal of 90%.

3 Measured figures
==================

The figures come from ``make check-clock CLOCK_STAGE=7_eco`` on the routed
database of layout run 41 (the release, commit bb0a96d, identical to run
40), extracted with the maximum rules. Times are late arrivals of the rising
``clk_core`` edge from the port in ns, with the 5% late derate of the
functional constraints. Trunk is the arrival at the gate's CLK pin, and skew
is taken among the leaves of the region.

================= ===== ===== ===== ===== ===== ===== =====
Region            Trunk Trunk Min   Max   Skew  Max   Skew
                  slow  fast  slow  slow  slow  fast  fast
================= ===== ===== ===== ===== ===== ===== =====
Accumulator       1.147 0.478 4.349 4.571 0.222 1.888 0.092
Correlator north  1.148 0.479 4.279 4.465 0.186 1.833 0.098
Correlator south  1.148 0.478 4.377 4.563 0.186 1.869 0.089
STS               1.149 0.480 4.324 4.352 0.028 1.738 0.018
Leading edge      1.149 0.480 4.268 4.350 0.082 1.787 0.058
Decoder north     1.149 0.480 4.354 4.400 0.046 1.780 0.027
Decoder south     1.148 0.479 4.254 4.398 0.144 1.819 0.102
Configuration     1.147 0.478 4.282 4.318 0.036 1.727 0.026
Report            1.149 0.480 4.421 4.534 0.112 1.863 0.055
Ungated           \-    \-    4.310 4.573 0.263 1.888 0.129
All sinks         \-    \-    4.254 4.573 0.319 1.888 0.187
================= ===== ===== ===== ===== ===== ===== =====

The bounds of the specification were judged as follows.

============= ====== ========= ========= ======
Quantity      Corner Measured  Bound     Result
============= ====== ========= ========= ======
Insertion     slow   4.573 ns  4.5 ns    missed
Insertion     fast   1.888 ns  4.5 ns    met
Skew          slow   0.319 ns  0.6 ns    met
Skew          fast   0.187 ns  0.6 ns    met
Gate spread   slow   0.002 ns  0.25 ns   met
Gate spread   fast   0.002 ns  0.25 ns   met
Gated share   both   93.1%     90%       met
============= ====== ========= ========= ======

The sign-off's clock check (``clocks``) passed on this layout, with every
clock pin within 150 ps of slew at the typical corner.

4 Open miss
===========

The latest sink is the clock pin ``clk0`` of ``u_bank5`` on the ungated tree
(4.573 ns), and the latest flop a bank slice of the accumulator (4.571 ns).
Without the 5% late derate they arrive at 4.36 ns. The trunk takes 1.15 ns
(the mux 0.44 ns and two inverters), the gate 0.33 ns and the trees of
seven levels about 3.1 ns. The tree stage balances the trees on a placement
estimate that draws their upper wires straight across the banks, while the
routed wires go round them through the channels and arrive up to 0.36 ns
later. Balancing on a global route of the trees (layout runs 27 and 28)
moved the worst leaf to another region without lowering it, and a lower
slew aim (run 32) added a level. The SRAM pin's arrival rests on the
typical-only SRAM view and is an estimate. The miss stays listed in
signoff/pending.
