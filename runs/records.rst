.. ============================================================================
.. records.rst : records of the layout runs that decided something
.. ============================================================================

==================
Layout run records
==================

1 First placement
=================

Run 1 is recorded in the first placement record. Its global route
overflowed by more than 145,000 tracks, with 26.4 m of wire.

2 Records
=========

2.1 Placement from the placer's own start (runs 2 and 3)
--------------------------------------------------------

Run 1 put every cell at a random point of its planned region and started
global placement from there without an initial placement. The cells were
then already spread, so the placer saw little overflow to remove and kept
the scatter. Started from its own initial placement, the placer brought the
routed wire from 26.4 m to 9.9 m and the repair buffers from 266,282 to
107,025 um2, and placed setup from -1.071 to -0.067 ns.

The global route still overflowed, now mostly in the array channels.

============== ========= ========= ========= ========= ============
Area           Run 1     Run 2     Run 3
============== ========= ========= ========= ========= ============
Channel 1      n/a       4,554     5,427
Channel 2      n/a       6,757     6,651
Channel 3      n/a       6,197     6,470
Channel 4      n/a       64        362
Between rows   n/a       7,599     5,023
Whole die      145,000+  36,792    42,254
============== ========= ========= ========= ========= ============

A target density of 0.60 (run 3) was worse than 0.50 and was dropped.

2.2 Fenced correlator halves (run 4)
------------------------------------

The plan puts the even-tap lanes north and the odd-tap lanes south, so that
each bank row's read data stay on its side. Run 4 fenced each half into a
strip along its bank row, sized at 50% density. The placer's routing
estimate rose to 2.73 times the target in the top 1% of the die, the wire to
17 m and the worst slack during placement to -4.4 ns, so the run was
stopped. Each lane's 48-bit snapshot goes to the one write-back queue,
which the placer puts beside the north half, so the fence sends 816 nets of
the south half across the array. The fence was dropped, and the channels
were widened instead.

2.3 Channel width and outline (runs 5 to 8)
-------------------------------------------

Each step below was judged at global route. The channel overflow in run 2
was about 46 tracks a gcell row over a derated capacity of about 120, so
the channels needed about 40% more room.

===== ================================== ============ ===============
Run   Change                             Channels     Whole die
===== ================================== ============ ===============
5     90 um channels, 103 um row gap     2,751        4,409
6     cell density 20% in the channels   1,648        3,626
7     110 um channels                    88           2,361
8     die 80 um higher                   15           206
===== ================================== ============ ===============

In run 7 the rest of the overflow lay in the passage between the keep-out
and the north-west corner of the array, which carries the west strip's
traffic to the north band. Raising the die by 80 um opened that passage
from 217 to 275 um. Every overflow of run 8 lies on gcell edges that still
have free tracks, against the capacity less the 20% that the global router
holds back for detailed routing.

2.4 Bank rows on the row grid (run 9)
-------------------------------------

With a row gap of 103 um the north bank row fell half a cell row off the
placement grid, which the floorplan check caught (macro_grid). The row
pitch became 584.8 um (215 rows), and the met5 pitch 53.165 um, one
eleventh of it, so that both rows keep the same strap phase.

2.5 Clock tree trials (placement of run 2)
------------------------------------------

The tree builder placed each regional gate at the centre of its leaves.
Latency is the tree builder's own figure at the slow corner.

========================================== ================ ==============
Settings                                   clk_core latency Depth
========================================== ================ ==============
clkbuf 4, 8, 16; clusters of 24 in 80 um   5.57 to 5.74 ns  13 to 16
clkbuf 8, 16; clusters of 32 in 150 um     5.08 to 5.23 ns  13 to 16
clkbuf 16; clusters of 40 in 250 um        4.77 to 4.97 ns  12 to 14
as above, gate clones allowed              4.77 to 4.97 ns  12 to 14
as above, 500 um between buffers           5.99 to 6.46 ns  18 to 21
========================================== ================ ==============

The third row became the flow's setting. The leaves of a gate span most of
the die, because the placement is not fenced, and the builder balances all
leaves to the latest one, so the gate arrivals spread by about 2.3 ns. The
trunk that the plan asks for is still open.

2.6 Both modes in repair (runs 10 and 11)
-----------------------------------------

From the clock tree on, every stage now times the functional and shift
modes at the slow and fast corners together, so that repair also pads the
scan paths. Before that, hold in shift mode failed by 1.2 ns at global
route.

The timing report of the routed stages in runs 9 to 11 ran an extraction
that the timer never read, so its routed figures in the table of runs are
those of wires without parasitics and must not be used. From run 12 the
report writes the extraction and reads it back, with the minimum rules for
hold and the maximum ones for setup. The same fault hid that the repair of
run 11, which ran on an incremental global route, mended nothing: the
repair timed the global-route estimates, on which hold was met. The routed
repair now runs by rounds of repair, detailed route and extraction, mode by
mode.

2.7 Lane count 32 (run 12)
--------------------------

At 34 lanes synthesis gave 91,540 cells, and at 32 it gives 89,966, which is
nearer the planned 90,000. The bench cases were regenerated; one lead-in
preamble now follows the longest first-path delay. The stages of run 12
are listed below, from the flow's own reports at the stage's parasitics.

========== ===== ========== ========== ========= =========
Stage      Mode  Setup WNS  Setup TNS  Hold WNS  Hold TNS
========== ===== ========== ========== ========= =========
Placed     func  0.066      0.000      0.419     0.000
Placed     shift 7.975      0.000      0.273     0.000
Tree       func  0.099      0.000      0.074     0.000
Tree       shift 1.124      0.000      0.074     0.000
Global     func  -0.461     -1.420     0.129     0.000
Global     shift 2.672      0.000      0.142     0.000
Routed     func  0.220      0.000      0.125     0.000
Routed     shift 3.091      0.000      0.128     0.000
========== ===== ========== ========== ========= =========
