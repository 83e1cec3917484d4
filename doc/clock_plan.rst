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
``clk_core``, A1 ``clk_scan``, S ``test_mode``), which stands beside the
port. The trunk is two ``clkinv_16`` stages, placed by the clock tree stage:
one beside the mux and one at the hub, 1,600 um at most apart. The hub lies
at the centre of the ``clk_core`` sinks, in the array channel between the
second and third bank columns, and holds the seven regional gates
(``sdlclkp_4``) and the ``clkbuf_16`` root of the ungated tree. Every gate
therefore takes the trunk at the same time.

Below each gate, and below the ungated root, the tree builder balances the
leaves with ``clkinv_16`` and ``clkbuf_16`` cells in clusters of up to 64
sinks within 500 um, aiming at 0.20 ns of clock-pin slew at the slow corner.
Delay cells (``clkdlybuf4s``) right behind the faster gates bring every leaf
tree to the latency of the slowest. The sequencer drives each GATE pin with
the region's enable, and ``scan_en`` drives SCE, which holds every gate open
while the chains shift. The ungated sinks are the core side of the ingress
and of the host link, the configuration, the sequencer, the reset
synchronizer and the clock pins of the eleven SRAMs. ``clk_adc`` and
``clk_mac`` have trees of their own.

2 Bounds
========

The bounds below hold at the slow corner (ss, 100 C, 1.60 V) and at the fast
corner (ff, -40 C, 1.95 V). Times are late arrivals of the rising
``clk_core`` edge from the port, with the derates of the functional
constraints.

==================== ============= ===============================================
Quantity             Bound         Taken over
==================== ============= ===============================================
Insertion delay      4.5 ns max.   every ``clk_core`` flop and SRAM clock pin
Skew                 0.6 ns max.   the same pins, latest less earliest arrival
Gate spread          0.25 ns max.  the CLK pins of the seven regional gates
Gated share          90% min.      ``clk_core`` flops behind a regional gate
==================== ============= ===============================================

``make check-clock CLOCK_STAGE=7_eco`` measures them on the routed database,
extracted with the maximum rules, and fails on a missed bound that the
pending list does not name.

3 Measured figures
==================

The figures come from the routed database ``7_eco.odb`` of layout run 14,
written on 2026-12-23 at 15:32 UTC. Trunk is the arrival at the gate's CLK
pin, and skew is taken among the leaves of the region, in ns.

================= ============================= ====== ====== ====== ====== ======
Region            Gate                          Leaves Trunk  Trunk  Skew   Skew
                                                       slow   fast   slow   fast
================= ============================= ====== ====== ====== ====== ======
Accumulator       ``u_gate_accumulator``        1,617  1.337  0.544  0.132  0.086
Correlator north  ``u_gate_correlator_north``   4,287  1.338  0.545  0.322  0.151
Correlator south  ``u_gate_correlator_south``   2,690  1.338  0.545  0.064  0.035
STS               ``u_gate_sts``                437    1.338  0.546  0.016  0.012
Leading edge      ``u_gate_leading_edge``       1,017  1.337  0.544  0.033  0.016
Decoder north     ``u_gate_decoder_north``      1,211  1.338  0.546  0.078  0.044
Decoder south     ``u_gate_decoder_south``      661    1.338  0.545  0.022  0.015
Ungated           none                          5,848  \-     \-     0.261  0.127
All sinks                                       17,768 \-     \-     0.475  0.228
================= ============================= ====== ====== ====== ====== ======

The bounds were judged as follows.

============= ====== ========= ========= ======
Quantity      Corner Measured  Bound     Result
============= ====== ========= ========= ======
Insertion     slow   4.887 ns  4.5 ns    missed
Insertion     fast   1.978 ns  4.5 ns    met
Skew          slow   0.475 ns  0.6 ns    met
Skew          fast   0.228 ns  0.6 ns    met
Gate spread   slow   0.002 ns  0.25 ns   met
Gate spread   fast   0.002 ns  0.25 ns   met
Gated share   both   67.2%     90%       missed
============= ====== ========= ========= ======

4 Open misses
=============

The insertion delay trades against clock-pin slew, which the sign-off holds
to 150 ps at the typical corner. With clusters of 64 sinks within 1,200 um and
no slew aim, the routed tree reached 4.33 ns but 273 ps of slew at the
typical corner. With the present aim the slew is 128 ps and the latest leaf,
a bank slice of the accumulator in the array channels, arrives at 4.887 ns.

The gated share cannot reach 90% while the units listed as ungated stay so.
They hold 5,826 of the 17,746 ``clk_core`` flops (configuration 2,332,
ingress 1,722, host link 913, sequencer 857, reset 2), and the goal allows
at most 1,775.
