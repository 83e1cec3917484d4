.. ============================================================================
.. first_placement.rst : outline, first placement and global route
.. ============================================================================

==============================================
First placement and global route of the block
==============================================

This run took the first complete RTL through synthesis, floorplan, power
grid, scan insertion, placement with repair at the slow corner, and global
route. It derives the outline of the Danburite-RXB design plan, section 13,
and answers the two runs that the design review asks for: utilization by
region (R10) and congestion of the array channels (R6). No clock tree was
built, so every figure below uses ideal clocks, and the SRAM timing rests on
their typical view only, so those figures are estimates.

1 Synthesis
===========

Synthesis at the slow corner (ss, 100 C, 1.60 V) gave 92,202 cells, 19,929
of them registers, and met the 10.016 ns clock by the synthesis estimate of
the layout. The cells by unit are listed below, the SRAMs apart.

========================== ======= ============
Unit                       Cells   Area (um2)
========================== ======= ============
``u_correlator``           33,421  348,491
``u_ingress``              14,586  157,494
``u_decoder``              10,248  100,155
``u_sts_generator``        7,024   61,953
``u_leading_edge``         6,869   63,722
``u_config``               5,269   82,902
``u_accumulator``          4,666   57,210
``u_host_link``            4,538   65,171
``u_sequencer``            4,236   42,316
bank wrappers, glue, gates 1,334   8,602
Total                      92,191  988,016
========================== ======= ============

An earlier state of the same RTL, an hour before, gave 112,726 cells, with
54,011 in the correlator. The count moves while the units are finished, so
the outline below must be derived again at RTL freeze.

2 Outline
=========

Utilization is the standard-cell area of the placed scan netlist (taps,
fill and decap excluded) over the core area less the macro footprints with
their 10 um halos and less the keep-out. The scan swap adds about 8% to the
synthesized area, and placement repair a further third, so the placed netlist
is about 1.43 times the synthesized one.

The first outline of 2,570 x 1,840 um came out at 76.8% (1,611,654 um2 of
cells over 2,098,901 um2) with the larger RTL of the hour before. The outline was then sized at 1.4:1 around the
fixed bank array (2,187.8 x 1,010.2 um) so that each region box holds its
placed cells at 56% or less: the region's planned units, plus their share of
repair buffers, over its free area. The densest region sets the size.

============= ========================================= ========================
Quantity      Value                                     Basis
============= ========================================= ========================
Die           2,780 x 1,985 um (5.52 mm2, 1.40:1)       densest region at 56%
Keep-out      556 x 496 um, north-west corner           a fifth by a quarter
Bank array    x 425.0 to 2,612.9 um, y 250.2 to 1,260.4 two rows of five banks
Core free     2,845,724 um2                             cells allowed at 56%:
                                                        1,593,605 um2
============= ========================================= ========================

Taken strictly, the plan's assignment of units to regions puts the odd half
of the correlator in the south band, which then asks for 893,000 um2 of free
area and an outline of 2,840 x 2,029 um with the array 475 um from the west
edge. The placer does not keep those cells in the south band (it moves most
of them north, beside the correlator control and write-back), so the outline
was set from the placed regions instead. This choice should be revisited when
the region assignment is fixed by fences or by the RTL.

3 Utilization by region
=======================

The placement script starts every cell of a unit at a random point of its
planned region and lets global placement go on from there. The table gives
each region's free area, the cells that the plan gives it, and the cells
that were placed there.

============ ============ ============= ========= ============ =========
Region       Free (um2)   Planned (um2) Planned   Placed (um2) Placed
============ ============ ============= ========= ============ =========
West strip   532,579      247,343       46.4%     266,035      50.0%
Channels     184,852      53,000        28.7%     37,781       20.4%
South band   639,648      373,165       58.3%     270,543      42.3%
North band   1,340,043    304,223       22.7%     672,817      50.2%
East strip   148,601      74,074        49.8%     70,911       47.7%
Repair       no unit      266,282
Core         2,845,724                            1,318,087    46.3%
============ ============ ============= ========= ============ =========

Every region stays below 56% as placed, so finding R10 is met at this
outline. The channels took 67% in a run without the partial blockage that
global placement now gets over them. Since the scan order was mended
(section 5) the repair buffers fell from 347,914 to 266,282 um2, and the
densest region is now 5.8 points under the goal, so the outline could shrink
by some 10% in area at the next derivation.

4 Timing after placement
========================

Timing was run in both modes at the slow corner with ideal clocks, on wires
estimated from placement and from the global route.

=========== ===== ========== ========== ========= ==========
Stage       Mode  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=========== ===== ========== ========== ========= ==========
Placed      func  -1.071     -136.426   0.690     0.000
Placed      shift 8.813      0.000      0.269     0.000
Routed (gr) func  -1.612     -368.393   0.685     0.000
Routed (gr) shift 8.294      0.000      0.275     0.000
=========== ===== ========== ========== ========= ==========

The worst functional end is the release of the core reset, which reaches
``u_sequencer.report_word0`` 1.07 ns after its 10.016 ns bound through a
chain of some thirty buffers from one synchronizer. The reset needs a planned
tree, as the clock does. The worst clocked path ends in the STS generator
state (-0.69 ns). Placements of the RTL an hour earlier ended in the
correlator lanes and the sequencer's drift register instead, from -0.3 to
-4.6 ns.

In shift mode the four falling-edge flops of the ADC domain first stood at
the head of their chain, where scan_in at 18 ns left them 2 ns and failed by
1.47 ns. They now follow the first flop of the chain.

5 Congestion
============

The global route on met1 to met4 ends with overflow. The router's summary is
below.

====== ========= ========= ======= =================
Layer  Capacity  Demand    Usage   Overflow (total)
====== ========= ========= ======= =================
met1   693,194   577,259   83.3%   99,409
met2   719,081   579,809   80.6%   74,503
met3   507,290   522,504   103.0%  111,828
met4   491,962   358,471   72.9%   68,443
Total  2,411,527 2,038,043 84.5%   354,183
====== ========= ========= ======= =================

The wire length is 17.6 m. The four array channels hold 824, 1,000, 1,000
and 958 gcell edges over capacity, and the tightest gcell, at (428, 1,228)
um on the read side of bank 0, asks for 14.5 times what it holds. Finding R6
is therefore not met. Only 46 nets have pins both above and below the bank
array, so the channel overflow is the banks' own traffic and the bank
slices, not nets that cross the array.

The first routes of this RTL showed 134% usage and 26.4 m of wire. The cause
was the scan stitch: the flops were sorted by position along each band but
the bands were then lost in the sort, so each chain ran up and down the die
through the channels. With the bands kept the chains snake up the die, and
the table below compares the two runs.

=============================== ============ ============
Figure                          Chains by x  Chains by band
=============================== ============ ============
Wire length (m)                 26.4         17.6
Routing usage                   134.3%       84.5%
Overflow, total                 1,206,343    354,183
Repair buffer area (um2)        347,914      266,282
Nets across the array           80           46
=============================== ============ ============

The run before the regional start, with no seeding at all, had 1,864 nets
across the array and put the decoder's north part in the south band and its
south part in the north band.

6 Run times
===========

The stages took the times below on four threads, with the RTL of section 1.

==================== =========
Step                 Time (s)
==================== =========
Synthesis            15
Floorplan            1
Power grid           0.4
Placement and repair 58
Global route         24
Timing, each mode    1.2
Floorplan check      9
Early sign-off       115
==================== =========

The CI flow without the bench (synthesis to early sign-off and the floorplan
check) took 4 minutes 45 seconds from an empty build folder.

7 What was not checked
======================

The clock tree, hold at the fast corner, detailed routing and the GDS were
not run. The scan chains were stitched and held to their domains by the
floorplan check, but no shift simulation went through them. Chains pass
repair's inverting buffers, so a chain may carry its data inverted between
two flops. The falling-edge flops of the ADC domain act as lockup stages in
their chain, which a shift simulation must confirm.
