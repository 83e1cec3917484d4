.. ============================================================================
.. clock_plan.rst : clk_core trunk, regional gates and measured figures
.. ============================================================================

========================
Danburite-RXB clock plan
========================

1 Design
========

``clk_core`` enters at its port on the west edge, just below the keep-out
(y 1,331 to 1,346 um), and passes the scan clock mux ``u_clock_mux_core``
(``mux2_4``, A0 ``clk_core``, A1 ``clk_scan``, S ``test_mode``) beside the
port. A trunk of two ``clkinv_16`` stages, one beside the mux and one at the
hub, carries it 1,390 um along an L to the centre of the ``clk_core`` sinks
(1,355.7, 866.4 um in layout runs 68 and 69), near the middle of the logic region of
the second floorplan. The nine regional gates (``sdlclkp_4``), their enable
registers, the ``clkbuf_16`` root of the ungated tree and the ``clkbuf_16``
root of the SRAM clock pins' tree stand at the hub, so every gate and root
takes the trunk at the same time. The trunk's long wire and the upper half
of every tree's levels take the tree builder's wide-spacing rule.

The trees are sized from the stage delays at the slow corner (ss, 100 C,
1.60 V, with the 5% late derate), which the routed database of run 68
gives as follows.

=============================== ============ ======================================
Stage                           Delay (ns)   Load
=============================== ============ ======================================
port (driving cell, input wire) 0.245        mux input
``u_clock_mux_core`` (mux2_4)   0.564        first trunk stage beside it
``clkinv_16``, trunk            0.339        1,390 um of trunk wire
``clkinv_16``, trunk at the hub 0.311        nine gates and two roots
``sdlclkp_4`` gate              0.32 to 0.35 first level of its tree
``clkinv_16``, tree level       0.34 to 0.37 one branch of about 500 um
``clkbuf_16``, tree level       0.21 to 0.58 a branch, or a leaf cluster of 64 sinks
=============================== ============ ======================================

The 4.5 ns bound then leaves the trees about 2.9 ns below the trunk's
1.46 ns. The settings follow from that budget.

* Two trunk stages, since one ``clkinv_16`` stage drives the whole 1.39 mm
  of trunk wire in 0.34 ns and a third would add about 0.3 ns. The flow
  places a stage every 1,600 um at most along the L.
* Leaf clusters of up to 64 sinks within 500 um, which a ``clkbuf_16``
  drives in about 0.42 ns at 0.22 ns of slew, the aim that keeps every
  clock pin under 150 ps at the typical corner.
* Trees of ``clkinv_16`` and ``clkbuf_16`` only, five to seven levels below
  each gate or root (six to eight cells from the hub to a flop), since a
  smaller driver's stage is slower than the wire it saves.
* The 22 SRAM clock pins, which lie on the die's edges up to 1,500 um from
  the hub, hang on a root of their own instead of on the ungated tree, so
  the flops near the hub do not wait for them. That root reaches each
  macro through placed buffers of its own (section 7) instead of the tree
  builder's levels.
* Delay cells (``clkdlybuf4s`` and ``clkbuf_16``) right behind the faster
  roots bring every tree to the estimated latency of the slowest.

On the routed database the ECO stage moves a flop that lies over 400 um
from its leaf driver to a nearer leaf of the same tree, depth and polarity,
and gives a twin to each leaf driver whose slew at the slow corner passes
0.205 ns. ``scan_en`` drives each gate's SCE pin and holds it open while the
chains shift. From release 1.5 the SRAM root drives a gate for each SRAM
port (``u_bankN.u_gate_write`` and ``u_gate_read``, plan 18.1) instead of
the clock pin itself, each fixed beside its macro before placement, and
the two registers of each SRAM wrapper that open those gates for a
trailing edge. ``clk_adc`` and ``clk_mac`` have trees of their own below
their muxes, and ``clk_scan`` has a ``clkbuf_16`` at its port. Three
``clkdlybuf4s50_2`` cells stand ahead of the scan input of the ``clk_adc``
mux, which lies near the scan port, and one ahead of that of the
``clk_mac`` mux, whose tree is short. They act in shift mode only, and
move the port registers of those domains towards the mean ``clk_scan``
arrival of all port registers, which the sign-off bounds at 1.2 ns
(section 7 gives the figure reached).

2 Gates and enables
===================

The gates, their leaves in layout run 69, and the duty of each enable in the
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

The ungated and SRAM trees drive 1,267 sinks: the sequencer, the host
parser, the crossing ends on the ``clk_core`` side (FIFO pointers, their
synchronizers and the synchronous clears from the other side's reset), the
ingress FIFO's read pointer, lock and word count, the core reset
synchronizer and the 22 clock pins of the eleven SRAMs. So 16,861 of the 18,106 ``clk_core`` flops
(93.1%) lie behind a regional gate, against a goal of 90%.

3 Measured figures
==================

The tables below are those of release 1.3 (layout run 69), and those of
release 1.7 are given in section 7. Release 1.5's
routed clock (layout run 95) reads 4.461 ns of insertion and 0.479 ns of
skew at ss, 1.836 and 0.240 ns at ff, a gate spread of 0.002 ns and a
gated share of 93.0% (16,861 of 18,128 flops), in the Danburite-RXB layout
records, section 2.28.

The figures come from ``make check-clock CLOCK_STAGE=7_eco`` on the routed
database of layout run 69 (release 1.3), extracted with the maximum rules.
Times are late arrivals of the rising ``clk_core`` edge from the port in
ns, with the 5% late derate of the functional constraints. Trunk is the
arrival at the gate's CLK pin, and skew is taken among the leaves of the
region.

================= ===== ===== ===== ===== ===== ===== =====
Region            Trunk Trunk Min   Max   Skew  Max   Skew
                  slow  fast  slow  slow  slow  fast  fast
================= ===== ===== ===== ===== ===== ===== =====
Accumulator       1.475 0.609 4.021 4.202 0.181 1.728 0.103
Correlator north  1.475 0.609 3.926 4.076 0.150 1.676 0.085
Correlator south  1.475 0.609 4.131 4.266 0.135 1.744 0.086
STS               1.475 0.608 4.253 4.277 0.024 1.706 0.019
Leading edge      1.475 0.609 4.246 4.293 0.048 1.736 0.025
Decoder north     1.475 0.609 4.103 4.178 0.075 1.704 0.038
Decoder south     1.475 0.609 4.086 4.174 0.088 1.716 0.054
Configuration     1.474 0.608 4.221 4.258 0.037 1.683 0.030
Report            1.475 0.608 4.197 4.233 0.035 1.662 0.017
Ungated and SRAM  \-    \-    3.873 4.305 0.432 1.788 0.199
All sinks         \-    \-    3.873 4.305 0.432 1.788 0.199
================= ===== ===== ===== ===== ===== ===== =====

The bounds of the specification were judged as follows.

============= ====== ========= ========= ======
Quantity      Corner Measured  Bound     Result
============= ====== ========= ========= ======
Insertion     slow   4.305 ns  4.5 ns    met
Insertion     fast   1.788 ns  4.5 ns    met
Skew          slow   0.432 ns  0.6 ns    met
Skew          fast   0.199 ns  0.6 ns    met
Gate spread   slow   0.001 ns  0.25 ns   met
Gate spread   fast   0.001 ns  0.25 ns   met
Gated share   both   93.1%     90%       met
============= ====== ========= ========= ======

The earliest sink is the PSDU buffer's ``clk0`` (3.873 ns) and the latest a
sequencer flop on the ungated tree (4.305 ns). The SRAM pins' arrivals rest
on the typical-only SRAM view and are estimates.

4 Release 1.0
=============

Releases 1.0 and 1.2 keep the first floorplan (2,920 x 2,085 um), whose
routed clock (layout run 41) missed the insertion bound: 4.573 ns at ss
with the derate, skew 0.319 ns. Its tree wires detoured round the bank
array through the channels and arrived up to 0.36 ns later than the
placement estimate, and its trunk and gates stood 1.15 ns from the port.

5 Release 1.6: stage budget and margin
======================================

The stages of release 1.5's routed clock (layout run 105) along the path
to its latest sink, in the south half, and along the accumulator's, at ss
with the derate, are listed below in ns.

=============================== ========== =========== ======================================
Stage                           South half Accumulator Load
=============================== ========== =========== ======================================
port (driving cell, input wire) 0.250      0.250       0.073 pF: 430 um to the mux
scan clock mux ``mux2_4``       0.567      0.567       input slew 0.327 ns
trunk stage ``clkinv_16``       0.341      0.341       0.312 pF of trunk wire
trunk stage at the hub          0.319      0.319       nine gates and two roots
at the gates                    1.477      1.477
regional gate ``sdlclkp_4``     0.330      0.433       tree root
delay cell ``clkdlybuf4s18_2``  0.417      \-          pads the tree to the slowest
tree root ``clkbuf_16``         0.340      0.419
tree levels                     1.888      2.093       five levels (six in the accumulator's)
leaf wire                       0.011      0.008
latest sink                     4.464      4.430
=============================== ========== =========== ======================================

Two stages set the insertion. The accumulator's leaves lie along all ten
banks, and its tree, the slowest before padding (2.831 ns at the tree
stage), sets the latency that every other tree is padded to; the south
half's delay cell shows that padding. The port and the mux take 0.82 ns
before the trunk: the rows between bank 0 and the keep-out were blocked,
so the mux stood east of bank 0 and the port drove 430 um of wire into it
with a slow edge.

The margin therefore comes from the port. From release 1.6 the blockage of
those rows leaves a window of 80 um at the west edge open (plan 19.2),
placement fixes the mux in the window's row nearest the port, and the
trunk's first stage stands beside it, so that one ``clkinv_16`` drives the
whole L of about 1,830 um to the hub (two stages, with stages up to
2,000 um apart). The port then drives about 15 um, and the mux a sharp
edge; the expected gain is about 0.25 ns, less what the longer trunk wire
costs the first stage. The accumulator's tree is left as it is: a tree
split by region would need more gates, which the frozen RTL does not
have. The aim is 0.1 ns or more below the bound; section 6 gives what was
reached.

6 Release 1.6: figures reached
==============================

Layout run 121 (records 2.29) gives the stages below along the path to
its latest sink, a flop of the south correlator half, at ss with the
derate. Run 127, which the release run rebuilt, differs from it only in
the routed repair: the twins of five far SRAM-root leaf drivers stand
halfway to their registers, and 17 SRAM inputs have a buffer halfway along
their wires.

================================== ======= =========================================
Stage                              Delay   Note
================================== ======= =========================================
port (driving cell, input wire)    0.024   0.005 pF: the mux 14.8 um from the port
scan clock mux ``mux2_4``          0.439   input slew 0.049 ns
trunk stage beside the mux         0.357   0.357 pF of trunk wire to the hub
trunk stage at the hub             0.366   nine gates and two roots
at the gates                       1.187   1.477 in run 105
regional gate ``sdlclkp_4``        0.326
delay cells (two)                  0.621   ``clkbuf_4`` and ``clkdlybuf4s18_2``
tree root ``clkbuf_16``            0.371
tree levels                        1.780   four levels
leaf wire                          0.022
latest sink                        4.307
================================== ======= =========================================

The routed clock check reads 4.307 ns of insertion at ss (1.772 ns at ff)
on run 121 and 4.313 ns (1.780 ns) on run 127: 0.187 ns under the 4.5 ns
bound against the aim of 0.1 ns, with 0.543 ns of skew (0.249 ns at ff), a
gate spread of 0.001 ns and 93.0% of the clk_core flops behind a regional
gate. The trees still vary by up to
0.15 ns from one placement to the next; a tighter skew aim for all trees
and the SRAM root's tree built apart were tried and not kept (runs 118
and 119). The routed repair gives a sink that lies more than 0.55 ns before
the latest a delay cell at its clock pin; in runs 121 and 127 that is the
PSDU buffer's read clock pin alone (one ``clkbuf_16``).

7 Release 1.7: the SRAM side and figures reached
================================================

Release 1.7 keeps release 1.6's trunk, gates and leaf trees, and changes
the SRAM side of the tree and the scan clock's wire (design plan, section
20.1).

The SRAM root has 44 sinks, the two port gates and the two registers of
each of the eleven macros. The tree builder gave them a tree of up to nine
levels, the slowest of the block by the placement's estimate, and every
other tree was padded to it. The tree stage therefore places the SRAM side
itself. For each macro it puts a branch input and a driver at the hub, the
driver on the long wire to the macro, and one buffer beside each port's
gate for that gate and its register. Each branch is then padded like a
leaf tree, but timed at its macro's clock pins, behind the port gates,
from the SRAM root's input. Delay cells bring the earlier port of a macro
to the later one and each register to its port's clock pin. No delay cell
carries a tree past the latency target by more than the balance tolerance
(0.03 ns), because the routed repair can delay an early sink but cannot
speed a late one. In layout run 143 the branches reach their macros in
2.121 to 2.491 ns before padding by the tree stage's estimate, and the
accumulator's tree (2.958 ns) sets the latency target.

In the functional mode the scan clock is no clock, so placement repair may
put small inverters on its wire from the port buffer to the three clock
muxes. The tree stage makes each such cell a ``clkinv_16`` (a buffer
becomes a ``clkbuf_16``) and keeps it and its wires from repair, on the
clock's wide-spacing rule. In run 143 it made clock inverters of four
such cells, two ``inv_2``, an ``inv_4`` and an ``inv_6``. The
``clkdlybuf4s50_2`` cell ahead of the ``clk_mac`` mux's scan input
(section 1) is also new in this release. With the scan clock's wire at full
speed and no delay cell, the ``clk_mac`` port registers took ``clk_scan``
1.37 ns before the mean of the port registers at ss (layout run 140), and
three cells put them 1.24 ns after it (run 141). One cell keeps them
within the bound.

The routed clock check of run 143 (``make check-clock`` on the routed
database, maximum extraction, 5% late derate at ss) judges the bounds of
``clk_core`` as follows. The port skew of the shift mode and the clock-pin
slew are the sign-off's clock check. The port skew bounds the spread of the
``clk_scan`` arrivals at the port registers around their mean.

===================== ======= ============================== ======= ======
Quantity              Corner  Measured                       Bound   Result
===================== ======= ============================== ======= ======
Insertion             slow    4.433 ns                       4.5 ns  met
Insertion             fast    1.853 ns                       4.5 ns  met
Skew                  slow    0.566 ns                       0.6 ns  met
Skew                  fast    0.318 ns                       0.6 ns  met
Gate arrival spread   slow    0.002 ns (1.205 to 1.207 ns)   0.25 ns met
Gate arrival spread   fast    0.002 ns (0.517 to 0.519 ns)   0.25 ns met
Gated share           both    92.9% (16,730 of 18,003 flops) 90%     met
Port skew, shift mode slow    0.480 ns                       1.2 ns  met
Clock-pin slew        typical 135.8 ps                       150 ps  met
===================== ======= ============================== ======= ======

The spare registers are counted apart from the flops of the gated share.
The earliest and latest sinks are listed below.

====== ================================== =========================================================================
Corner Earliest sink                      Latest sink
====== ================================== =========================================================================
slow   3.867 ns, ``u_bank3.write_last``   4.433 ns, ``u_correlator.g_half[1].g_lane[7].u_lane.snapshot[8]``
fast   1.535 ns, ``u_bank7.write_last``   1.853 ns, ``u_correlator.g_half[1].g_lane[4].u_lane.snapshot[23]``
====== ================================== =========================================================================

The arrivals by region are listed below in ns. Trunk is the arrival at the
gate's CLK pin at ss, and skew is taken among the leaves of the region.

================= ===== ====== ===== ===== ===== ===== ===== =====
Region            Trunk Sinks  Min   Max   Skew  Min   Max   Skew
                  slow         slow  slow  slow  fast  fast  fast
================= ===== ====== ===== ===== ===== ===== ===== =====
Accumulator       1.205 3,174  4.082 4.322 0.240 1.661 1.783 0.122
Correlator north  1.207 4,018  3.996 4.216 0.220 1.638 1.736 0.098
Correlator south  1.207 3,263  4.149 4.433 0.284 1.705 1.853 0.148
STS               1.205 693    4.141 4.173 0.032 1.647 1.672 0.025
Leading edge      1.207 1,082  4.194 4.229 0.035 1.682 1.701 0.019
Decoder north     1.206 1,221  4.071 4.236 0.165 1.635 1.722 0.087
Decoder south     1.207 1,013  4.155 4.208 0.053 1.669 1.703 0.034
Configuration     1.206 1,565  3.987 4.057 0.069 1.598 1.634 0.036
Report            1.205 701    4.145 4.207 0.062 1.657 1.684 0.026
Ungated and SRAM  \-    1,295  3.867 4.196 0.329 1.535 1.699 0.164
All sinks         \-    18,025 3.867 4.433 0.566 1.535 1.853 0.318
================= ===== ====== ===== ===== ===== ===== ===== =====

The insertion stays 0.067 ns under the bound at ss, and the skew 0.034 ns.
The SRAM pins' arrivals rest on the typical-only SRAM view and are
estimates.

The port skew of the shift mode is set by the ``clk_mac`` domain, whose
earliest port register, ``u_host_link.u_inbound_fifo.memory[6][14]``, takes
``clk_scan`` at 4.539 ns at ss against a mean of 5.019 ns over the 758 port
registers. At the typical corner the spread is 0.234 ns, and at the fast
corner 0.151 ns.
