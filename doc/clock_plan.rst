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
of the slowest. ``scan_en`` drives each gate's SCE pin and holds it open
while the chains shift. ``clk_adc`` and ``clk_mac`` have trees of their own
below their muxes, and ``clk_scan`` has a ``clkbuf_16`` at its port.

2 Gates and enables
===================

The gates, their leaves in layout run 29, and the duty of each enable in the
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
database of layout run 29 (commit 1c4ab62), extracted with the maximum
rules. Times are late arrivals of the rising ``clk_core`` edge from the port
in ns, with the 5% late derate of the functional constraints. Trunk is the
arrival at the gate's CLK pin, and skew is taken among the leaves of the
region.

================= ===== ===== ===== ===== ===== ===== =====
Region            Trunk Trunk Min   Max   Skew  Max   Skew
                  slow  fast  slow  slow  slow  fast  fast
================= ===== ===== ===== ===== ===== ===== =====
Accumulator       1.143 0.476 4.340 4.704 0.364 1.954 0.166
Correlator north  1.143 0.476 4.259 4.451 0.192 1.832 0.101
Correlator south  1.143 0.476 4.364 4.525 0.162 1.851 0.074
STS               1.145 0.478 4.320 4.348 0.028 1.736 0.018
Leading edge      1.144 0.477 4.261 4.330 0.069 1.777 0.055
Decoder north     1.145 0.478 4.351 4.404 0.053 1.778 0.027
Decoder south     1.144 0.477 4.249 4.390 0.142 1.809 0.094
Configuration     1.143 0.475 4.281 4.318 0.037 1.727 0.025
Report            1.145 0.478 4.415 4.521 0.106 1.855 0.052
Ungated           \-    \-    4.300 4.533 0.233 1.870 0.115
All sinks         \-    \-    4.249 4.704 0.455 1.954 0.251
================= ===== ===== ===== ===== ===== ===== =====

The bounds of the specification were judged as follows.

============= ====== ========= ========= ======
Quantity      Corner Measured  Bound     Result
============= ====== ========= ========= ======
Insertion     slow   4.704 ns  4.5 ns    missed
Insertion     fast   1.954 ns  4.5 ns    met
Skew          slow   0.455 ns  0.6 ns    met
Skew          fast   0.251 ns  0.6 ns    met
Gate spread   slow   0.002 ns  0.25 ns   met
Gate spread   fast   0.002 ns  0.25 ns   met
Gated share   both   93.1%     90%       met
============= ====== ========= ========= ======

4 Open miss
===========

The latest leaf is a bank slice of the accumulator in the second array
channel (``u_accumulator.g_bank[2].u_slice``). Its way from the port is the
mux (0.44 ns), the trunk (0.70 ns), the gate (0.33 ns), a delay cell
(0.38 ns) and seven tree levels of 0.30 to 0.48 ns each. The tree stage
balanced the accumulator's tree on a placement estimate that draws its
upper wires straight across the banks, while the routed wires go round
them through the channels and arrive up to 0.36 ns later. Without the 5%
derate the latest leaf arrives at 4.48 ns. Balancing on a global route of
the trees (layout runs 27 and 28) moved the worst leaf to another region
without lowering it. The miss stays listed in signoff/pending.
