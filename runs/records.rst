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

2.8 Clock trunk and clock-pin slew (runs 13 and 14)
---------------------------------------------------

In run 12 the tree builder balanced every leaf to the latest one and left
the gates where their leaves were, so the gate arrivals spread by 1.95 ns
and the routed insertion delay was 6.45 ns. Run 13 placed a trunk of two
``clkinv_16`` stages from the mux to one hub of all seven gates, built the
leaf trees of inverters in large clusters, and put delay cells behind the
faster gates. The sign-off of run 12 also failed the clock-pin slew at the
typical corner (169 ps against 150 ps on 1,556 pins), and run 13's larger
clusters made that worse. Run 14 aims at 0.20 ns of slew at the slow corner
in clusters within 500 um.

===== ============ ========== ============ ================ ===============
Run   Insertion    Skew       Gate spread  Slew at typical  Pins over 150 ps
      (slow, ns)   (slow, ns) (slow, ns)   (worst, ps)
===== ============ ========== ============ ================ ===============
12    6.448        0.611      1.947        169 (sign-off)   1,556
13    4.333        0.471      0.001        273              994
14    4.887        0.475      0.002        128              0
===== ============ ========== ============ ================ ===============

Figures are from the clock check on the routed database, and the slew from
a timing run at the typical corner on the nominal extraction, except where
the sign-off is named. Run 14 keeps the slew and misses the insertion bound
by 0.39 ns, which stays open.

2.9 First whole sign-off (run 12)
---------------------------------

The whole sign-off of run 12 (``signoff run signoff/danburite_rxb.toml``,
75 minutes) passed 23 checks, among them slack in both modes at all
corners, LVS, IR drop, power, routing, antennas and the gate-level bench.
It failed seven, each mended in run 14 as follows.

============= ============================================= ==============================================
Check         Failure                                       Change
============= ============================================= ==============================================
structure     the old scan_out nets kept their tie          the tie buffers and their nets are removed
              buffers, so each port had two drivers         when the chains are stitched
crossings     no crossing was listed                        reset, synchronizer and qualified FIFO schemes
                                                            listed with their reasons
electrical    285 pins over the slew limit on the           scan enable left free in repair, 20% slew and
              scan-enable tree, PSDU read data over its     30% load margins, PSDU buffer mirrored so its
              load limit, two scan_out ports unbuffered     read port faces the die, scan_out buffers
clocks        clock-pin slew at typical, see record 2.8     slew aim in the tree builder
drc           six npc.2 spacings beside ``and2_0`` cells    a free site on both sides of ``and2_0`` and
                                                            ``conb_1`` in every legalization
rtl           431 registers of the RS decoder do not pair   listed as re-encoded; the equivalence check
              with the RTL after synthesis                  proves the routed netlist equal at every output
record        no recorded figures yet                       recorded with ``--record``
============= ============================================= ==============================================

2.10 Whole sign-off of run 14 and the checks of run 15
------------------------------------------------------

The whole sign-off of run 14 (75 minutes, ``--record``, figures in
runs/signoff.csv, excerpts in runs/signoff_excerpts.txt) passed 27 checks,
among them slack in both modes at all three corners (setup +0.133 ns, hold
+0.059 ns), clocks (clock-pin slew 120 ps), DRC and router checks with no
violation, LVS, antennas, IR drop (2.13%), power (220 mW), the gate-level
bench, equivalence, coverage (98.4% of lines, 96.7% of branches) and mutants
(93.3%, control 85.0%). It failed two.

* crossings: the core reset clears the capture side's two-stage chain
  asynchronously, and no entry named it. A reset entry was added, and
  ``--only crossings`` passed on the same layout.
* electrical: six pins of the test-mode net were over the 1.5 ns slew limit
  (2.33 ns at the clock mux of ``clk_adc``). Test mode is held by case
  analysis in both modes, so no repair looked at its net. Run 15 frees it
  for a repair of slew and load alone at the tree and at global route.

On run 15 ``signoff run signoff/danburite_rxb.toml --only
structure,crossings,electrical,slack,clocks,routing,antenna,placement,drc,lvs,equiv``
passed structure, placement, crossings, antennas, equivalence, electrical,
slack, clocks, routing and LVS. Its DRC had not finished when this record
was written.
The flow's own checks passed on run 15 (setup +0.026 ns, hold +0.077 ns, no
router violation), and its clock check gave 4.882 ns of insertion, 0.467 ns
of skew and 0.001 ns of gate spread at the slow corner.

2.11 Outline at the 56% goal (runs 16 to 23)
--------------------------------------------

The die area goal of the specification is 4,700,000 um2, the outline that
56% utilization gives. Three floorplans at that area were judged by a global
route of the placement, and each overflowed by about 100 times what a
routable layout shows on the same measure.

Run 16 took the plan's outline (2,565 x 1,830 um, 50 um channels, a 53 um
gap between the bank rows) with run 15's netlist. The core came to 57.0% and
the strips to 69%, the global route lacked 106,929 tracks, and the router
reported 34% of the die above what detailed routing can fill. The worst
placed path (-4.161 ns) was a host-link net with 3.5 ns of slew in a 10 um
sliver between the PSDU buffer and the core edge, so the buffer now sits
flush with the core.

Run 17 split the write-back queue by parity in the RTL and fenced each
correlator half into a strip along its own bank row, sized at 56% from its
cell area. Only 23 nets now have pins both above and below the array (about
the same as before), and the overflow did not fall: 107,704 tracks, 23,489 of
them in the channels and 13,418 between the rows. The congestion picture
(runs/congestion_run17.png) shows every channel and the row gap over
capacity along their whole length. The cause is the banks' own traffic. A
sky130 SRAM of this size blocks met1 to met4 over its whole area, and each
bank's write side takes the sum that the accumulator forms from the read
data of bank b + 4 (mod 10), two columns away, so 320 bits ran across the
array in the row gap.

Run 18 orders the columns by that map (0 4 8 2 6 in the north row and 1 5 9
3 7 below them) and turns every bank the same way, write side east and read
side west. Each channel then holds the read side of one bank and the write
side of the bank that takes its data, and only the last column's data go
back round the array. The gap between the rows fell from 13,418 to 3,952
tracks of overflow and placed setup from -2.115 to -0.672 ns, but the
channels stayed at 23,177 and the whole die at 92,464. Run 19 widened the
die to 1.45:1 (2,610 x 1,800 um) to give the strips, which were densest,
45 um more: the bands lost height and the overflow rose to 128,230.

============ ====== ============ ========== ============== ==========
Run          Die    Channels     Core use   Overflow       Placed WNS
============ ====== ============ ========== ============== ==========
16           4.69   50 um        57.0%      106,929        -4.161
17           4.69   50 um        57.1%      107,704        -2.115
18           4.69   50 um        56.9%      92,464         -0.672
19           4.70   50 um        56.9%      128,230        -2.569
20           6.00   80 um        35.8%      6,201          -0.412
21           5.40   70 um        43.4%      26,812         -1.194
22           5.88   110 um       37.8%      4,235          -0.903
23           6.09   110 um       35.9%      985            -0.145
============ ====== ============ ========== ============== ==========

The die is in mm2. A channel carries the read data of one bank and the
write data of the next, about 290 signals at its mouths, and 50 um of met2
and met4 offer about 130 tracks after the router's 20% reserve. At 56% the
bands and strips between the blocked banks also run at 57 to 72% before the
tree, where a flat sky130 block of this kind stops routing on four layers.
The goal therefore stays open after runs 16 to 19. Runs 20 to 23 sized the
outline from the route instead, and run 23 (2,920 x 2,085 um, 6.09 mm2,
aspect 1.40) is the smallest that came within the overflow of run 14's
routed layout, with 5% less area than run 15.

2.12 PSDU buffer on the grid and clk_core insertion (runs 25 to 29)
-------------------------------------------------------------------

Run 25 rebuilt run 24's flow on a new machine, with one change. The flow
audit had read the PSDU buffer, flush with the core's north-east corner, as
outside the core. The core ends where its last whole site and row end
(x 2,909.96 and y 2,072.64 um), up to one site and one row short of the
10 um margin, while the placement snapped the buffer to the nearest grid
point and compared it with the margin. The buffer is now snapped down from
the smaller of the two, and the audit passed (illegal macros 0).

The clock check of run 25 read 4.758 ns of insertion at the slow corner,
against 4.515 ns in run 24 on the same netlist and outline, so the latest
leaf moves by about a quarter of a nanosecond with the placement. Its path
was read stage by stage on the routed database:

.. code-block:: text

   u_clock_mux_core.u_cell/X  (mux2_4)              0.437  0.458
   clk_core_trunk_0/Y         (clkinv_16, 0.354 pF) 0.370  0.828
   clk_core_trunk_1/Y         (clkinv_16)           0.327  1.156
   u_gate_accumulator.u_cell/GCLK                   0.335  1.490
   clk_core_pad41847/X        (clkdlybuf4s18_2)     0.380  1.870
   ... six tree levels, 0.13 to 0.34 pF each        0.30 to 0.46
   u_accumulator.g_bank[2].u_slice.previous_sum[29]/CLK      4.758 (late)

The accumulator's tree was padded by 0.38 ns at the tree stage to the
estimate of the slowest tree, and then came out 0.36 ns later than its
estimate once routed, because its upper-level wires run through the array
channels and round the banks, which block met1 to met4. The trees whose
leaves lie outside the array came within 0.06 ns of their estimates.

Run 26 put the trunk's long wire and a little more of each tree on the
tree builder's wide-spacing rule, and added a clkbuf_16 at the clk_scan
port (section 2.13). Insertion fell to 4.704 ns. Run 27 routed the design
globally once at the tree stage and balanced the trees on that estimate
(each tree's detour added to its placement estimate). The accumulator came
to 4.488 ns and every tree but one within 4.52 ns, but the decoder's north
tree rose from 4.404 to 4.810 ns: its first net, 1,200 um from the hub to
the next branch, was routed 2,600 um round the west strip and arrived with
0.67 ns of slew. Skew reached 0.673 ns. Run 28 also moved the delay cells
beside each tree's root buffer, and came to 4.814 ns with -0.001 ns of
setup. Runs 27 and 28 were therefore dropped, and run 29 repeated run 26
exactly (4.704 ns, skew 0.455 ns).

=== ========================================= ========= ===== =========== ======
Run Change                                    Insertion Skew  Latest      Setup
=== ========================================= ========= ===== =========== ======
25  PSDU buffer snapped down onto the grid    4.758     0.499 accumulator +0.078
26  trunk and upper tree levels wide-spaced,  4.704     0.455 accumulator +0.041
    clk_scan port buffer
27  as 26, trees balanced on a global route   4.810     0.673 decoder N   +0.036
28  as 27, delay cells beside the root buffer 4.814     0.599 decoder N   -0.001
29  as 26                                     4.704     0.455 accumulator +0.041
=== ========================================= ========= ===== =========== ======

Insertion and skew are in ns at the slow corner with the 5% late derate
of the functional constraints (4.704 ns is 4.48 ns without it), and setup
is the flow audit's functional slack in ns after the routed repair. The
insertion target stays open in signoff/pending. Neither a balance on the
placement estimate nor one on a global route predicts the detailed route of
the trees' long first nets within the 0.2 ns that would be needed.

2.13 Scan clock port buffer (run 26)
------------------------------------

The views check held the shift-mode timing model at the slow corner to
flat timing within 20 ps and missed by up to 60 ps in run 24: clk_scan ran
from its west port to the three clock muxes, 0.23 pF of wire and pins ahead
of the first cell, which the model holds as a lumped port load. A clkbuf_16
now stands at the port, so that wire lies behind a cell in both views.

2.14 Sign-off of run 29 and the routed ECO stage (runs 30 to 41)
----------------------------------------------------------------

The whole sign-off of layout run 29 (commit 71327a8, 47 minutes) gave
SIGNOFF FAIL with 26 checks passed, DRC, LVS, slack, IR, gate-level bench
and mutants among them, the die area goal open, and two failures:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_mac_n
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 206.54 ps (at most 150),
              u_accumulator.g_bank[2].u_slice.previous_sum[29]$_DFF_P_/CLK; 6 of 19877 pins over

The placement's timing repair had split the rst_mac_n net for the
recovery path of the MAC reset synchronizer and left its first stage on the
port. Run 30 kept every port's net to its buffer out of repair at the
placement. That changed the placement, and with it the tree, and the clock
check read 4.902 ns and 0.661 ns of skew, so run 31 instead puts a buffer
ahead of such a net in the global-route stage, on the incremental route
(rst_mac_n and test_mode). Its figures stayed those of run 29 within 22 ps.

The six slow clock pins hang on one leaf of the accumulator's tree whose
cluster held four flops beside the driver and two 450 um away on the far
side of a bank, with 864 um of wire. Run 32 aimed the tree at 0.20 ns of
slew: the slews fell under 132 ps but insertion rose to 5.115 ns with
0.839 ns of skew. Run 33 moved far flops to a nearer leaf at the tree
stage, which again changed every later stage (5.031 ns, 0.812 ns). Runs 34
to 40 therefore make the change on the routed database, in the ECO stage:

* A flop over 400 um from its leaf driver moves to the nearest driver at
  the same depth and polarity of the same tree within 200 um (8 flops in
  run 40). Runs 34 to 36 took 300 um for both limits, and a flop taken
  into a crowded correlator leaf raised that leaf to 166 ps at the typical
  corner.
* A leaf driver whose slew at the slow corner exceeds 0.205 ns gets a twin
  on the same parent net, which takes the half of its flops farther from
  it (33 leaves). Clock slews at the typical corner came to about 0.68 of
  those at the slow one.
* Setup is repaired to a 20 ps margin (run 34 ended at -0.004 ns in the
  flow audit) and drivers within 20% of the 1.5 ns slew limit get the next
  size (two cells). Run 36's sign-off read an inv_4 at 373 fF against
  360.7 fF where the flow read 1.36 ns of slew. A repair_design pass on the
  incremental route in its place (run 38) buffered from estimates and left
  -0.588 ns.

====== ========================================== ========= ===== ======== ================
Run    Change                                     Insertion Skew  Setup    Sign-off items
====== ========================================== ========= ===== ======== ================
29     (record 2.12)                              4.704     0.455 +0.041   port_buffers,
                                                                           clock slew tt
30     port nets kept out of placement repair     4.902     0.661 +0.015   not run
31     port buffers at global route               4.682     0.428 +0.034   not run
32     as 31, tree slew aim 0.20 ns               5.115     0.839 +0.044   not run
33     as 31, far flops moved at the tree stage   5.031     0.812 +0.014   not run
36     as 31, far flops moved in the ECO stage,   4.582     0.329 +0.023   clock slew tt
       setup margin                                                        166 ps, cap
                                                                           373 fF
37     as 36, moves limited to 400 / 200 um       4.584     0.331 +0.034   not run
39     as 37, slow leaves split                   4.585     0.330 +0.045   cap 373 fF
40     as 39, drivers near the slew limit sized   4.573     0.319 +0.044   none (run 41)
====== ========================================== ========= ===== ======== ================

Insertion and skew are the clock check's, in ns at the slow corner with
derates, and setup is the flow audit's functional slack in ns. Runs 34 and
35 differ from 36 only in the setup margin and the order of the steps, and
run 38 is the repair_design pass above. The sign-off items are those that
a partial run (``--only clocks,electrical,slack``) failed.

2.15 Causes of the overflow at the goal's area (run 42, density probe)
----------------------------------------------------------------------

Run 42 rebuilt run 18's floorplan with the release netlist and flow: die
2,565 x 1,830 um, banks turned and in the accumulator's column order, 50 um
channels, 53.3 um between the rows (196 cell rows, with the met5 pitch set
to 53.31 um so that both rows keep the strap phase), west strip 210 um and
east strip 147 um. Its placed global route lacked 57,342 tracks on 37,395
gcell edges, 14,634 of them short of tracks, with placed setup at
-1.769 ns. ``make congestion-breakdown`` sums the router's markers by area
of the floorplan, with each area's free area and placed cells:

.. code-block:: text

   area                free_um2   cells_um2  density   H (m1,m3)   V (m2,m4)    overflow
   west_strip            254634      170726    67.0%        4894         235        5129
   south_band            588229      332979    56.6%       12756         733       13489
   channels              190803       26518    13.9%        2028       21052       23080
   north_band            904996      570417    63.0%        7030        2010        9040
   east_strip            139243      107598    77.3%           0         601         601
   between_rows_1         75348        8835    11.7%         534         228         762
   psdu_ring              38568       25720    66.7%        2288         394        2682
   keepout_ring           50003       30785    61.6%        2968        1001        3969
   whole_die            2077905     1208239    58.1%       27128       24842       51970

The markers name no layer, so the direction stands for the layers (met1
and met3 run across, met2 and met4 up and down). The router's own table
gives the whole die by layer: met1 13,227, met2 13,660, met3 18,123 and
met4 11,182 tracks. The eight channel gaps lacked 778 to 3,466 tracks each,
almost all upright, at 11 to 21% cell density; the keep-out ring, the PSDU
ring and the south band lacked tracks across, where the channels' traffic
turns along the bands (runs/congestion_run42.png). Summed over 100 um tiles
by placed density, the overflow does not rise with density: tiles at 10 to
20% held 9,835 tracks of it (the channels), tiles at 75% and over only 216.

The density probe (``make density-probe``) places the synthesized logic
alone, without the SRAMs, in an open core of the same aspect under the
block's rails and straps, repairs slew and load, legalizes and routes it
globally on met1 to met4 with the flow's 20% reserve. It has no scan swap,
clock tree or timing repair.

========= =========== =============== ================ ==================
Set       Placed      First routes    Final overflow   Edges short
========= =========== =============== ================ ==================
50%       51.0%       6,580           1                0
55%       56.0%       5,604           16               0
60%       61.1%       6,609           15               0
65%       66.1%       7,543           13               0
70%       71.1%       8,928           48               0
75%       76.2%       9,737           24               0
80%       81.3%       9,296           59               0
========= =========== =============== ================ ==================

The netlist therefore routes on met1 to met4 under the grid as built up to
at least 81% placed density. The assertion of plan 13.2 that a flat block of
this kind stops routing on four layers at 57 to 72% does not hold for this
netlist: the overflow at the goal's area comes from the macros, whose
signals pass only the channels, the row gap and the band edges.

``make track-cost`` routes run 42's placement with no reserve three times,
as built, without the power grid, and without the grid and the macros.
The router's resource table (track capacity summed over gcell edges) gives
the cost of each:

============ ============ ============ ============ ============
Layer        As built     Grid cost    Macro cost   Macro share
============ ============ ============ ============ ============
met1         646,976      7,137        901,827      58%
met2         684,889      48,204       665,315      48%
met3         510,693      36,511       398,664      42%
met4         500,585      47,120       151,245      22%
============ ============ ============ ============ ============

The grid's met4 straps and the via stacks from the rails to them take 6.6
to 8.6% of met2 to met4. The halos (10 um, 198,000 um2 round the eleven
macros) and the channels' 20% placement blockage act on placement only and
take no tracks; in a 50 um channel the two halos hold cells out of 20 um.

Placement repair adds about 12% of the cell area. On the release
placement (6.09 mm2) slew and load repair inserted 1,452 buffers on 1,372
nets (1,299 slew and 1,736 load faults on long nets, the scan enable and
test-mode trees and tie cells) and 214 port buffers. Setup repair took
858 failing endpoints: it resized 39,254 cells (28,910 up), inserted 4,011
buffers and removed 3,896, and rebuilt 4,175 cones of logic. By name, the
placed netlist holds 87,188 synthesized cells (1,073,963 um2), 15,286
``rebuffer`` cells (85,792 um2, chains on the correlator's, ingress's and
host link's nets above all), 8,451 ``remap`` cells (52,553 um2) and 1,039
slew and load buffers (7,082 um2). The failing endpoints were not broken
down by unit. A smaller outline did not shrink this repair: run 53 at 5.61
mm2 met 934 failing endpoints and resized 34,705 cells. The resizer's own
option for repairing only the
cells of failing paths was tried on run 45 and changed no cell (its setup
table ended with 611 endpoints untouched at -2.438 ns), so the flow keeps
the full repair.

2.16 Three attempts at the goal's area (runs 43 to 45)
------------------------------------------------------

Each attempt was judged on a global route of its placement (``make
place-congestion``): no gcell edge short of tracks, and placed setup at the
slow corner within 0.5 ns.

Run 43 unturned the banks (die 2,609 x 1,800 um, aspect 1.45, 4.70 mm2).
The even banks stand in R0 in the north row and the odd banks in MX in the
south row, so each read port faces the correlator half that reads it and
the two rows' write ports face each other across a 62 um middle gap. The
columns keep the accumulator's order, 38 um channels, the array flush with
the west core edge and 37 um from the east one. The channels were sized
from the SRAM pins that must reach the write edge and the short edges
(about 50 nets a bank) and the nets with pins on both sides of the array in
run 42 (27). Before it was built the plan was reviewed from the
requirements alone (design review F1 to F5). The global route lacked 91,807
tracks, 58,065 edges short, at -0.999 ns placed: each 38 um channel lacked
2,100 to 2,700 tracks upright, and the middle gap 5,182 across
(runs/congestion_run43.png). Run 44 fenced the bank slices with the half
that serves them, so that only the SRAM pins would pass a channel, and
narrowed the middle gap to 40 um: 114,556 tracks, 65,360 edges short,
-4.038 ns. The channels did not change (2,000 to 3,000 tracks each).

The cause is the cut, not the slices. With the rows across the whole
width, every net between the north and south halves of the die passes one
of five passages of 37 to 38 um, about 95 tracks each. In run 44, 1,227
nets cross the north row and 1,233 the south row (nets whose pins lie on
both sides of a row's centre line): buffer chains of the repair, the host
link, the leading edge's reads of the far row, the decoder and the
sequencer. The five passages offer about 475 tracks. Reviewer's fault F1
predicted at least 164 such nets; the placement made seven times that.
Unturned rows across the die need about 500 um of passages, which the
width at the goal's area does not hold.

Run 45 went back to turned banks with the 110 um channels that routed in
release 1.0, on the goal's area (2,610 x 1,800 um), and let the bands take
what the channels leave: 74% of the free area outside the channels. The
global route lacked 45,371 tracks, 2,905 edges short, with the south band
(190 um high) lacking 17,844 tracks across and the channels 9,035. This run
also tried the resizer's option for repairing only failing paths' cells at
placement, which changed nothing (record 2.15), so its placed setup of
-7.470 ns is that of an unrepaired placement.

==== ============================ ========= ============== ======= ===========
Run  Floorplan at 4.70 mm2        Overflow  Edges short    Placed  Crossing a
                                                           WNS     bank row
==== ============================ ========= ============== ======= ===========
42   run 18's (turned, 50 um)     57,342    14,634         -1.769  27
43   unturned rows, slices free   91,807    58,065         -0.999  117 (b)
44   as 43, slices fenced         114,556   65,360         -4.038  1,227
45   turned, 110 um channels      45,371    2,905          -7.470  29
==== ============================ ========= ============== ======= ===========

(b) Nets with pins both above and below the whole array; run 44's count is
of nets crossing one row's centre line, which also counts the nets from a
band to the middle gap.

No attempt met the criteria, so the goal's area stays open and the outline
was searched upward from it with the turned array (record 2.17).

2.17 The smallest outline that routes (runs 46 to 58)
-----------------------------------------------------

With the turned array and 110 um channels kept, the outline was searched
between the goal's area and release 1.0's 6.09 mm2, cutting the west and
east strips (300 and 171 um in release 1.0, 28% and 20% used) and the north
band (45.6% used), and keeping the south band at about 280 um, since run
45's 190 um band lacked 17,844 tracks across. Placements were judged at
global route (runs 46 to 51), then whole flows were run (runs 52 to 56).

==== =================== ======= ============= ============== ======== ==================
Run  Die (um)            mm2     Placed global Flow's global  Detailed Result
                                 route, short  route, short   route
==== =================== ======= ============= ============== ======== ==================
46   2,700 x 1,900       5.13    1,935         not run        not run  overflow
48   2,650 x 1,860       4.93    3,946         not run        not run  overflow
47   2,760 x 1,950       5.38    117           not run        not run  near
52   as 47               5.38    (run 47)      0              55       not closed
53   2,820 x 1,990, y320 5.61    n/a           30             0        setup -0.168 ns
54   2,820 x 1,990, y290 5.61    n/a           0              51       not closed
55   2,870 x 2,020       5.80    n/a           6              14       not closed
56   2,840 x 2,010       5.71    n/a           9              345      stopped
==== =================== ======= ============= ============== ======== ==================

"Short" counts gcell edges short of tracks; "y" is the south row's lower
edge. Runs 49 to 51 (fences sized at 45%, the array 30 or 40 um higher) left
94 to 2,185 edges short and were not taken further.

The search did not converge on an outline. Outlines between 5.38 and 5.80
mm2 came within a few edges of routing, and whether the detailed route closed
depended on the placement more than on the area: run 54 (5.61 mm2) failed
where run 53 (the same die, the array 30 um higher) closed, and run 55 (5.80
mm2) failed too. Every failed route broke at the mouths of the channels
along the north row's upper edge (y 1,353 to 1,368 um), where the traffic of
the channels turns into the passage between the array and the keep-out, and
ended with over 1,400 nets reported over the antenna rule. A second router
call from run 54's wires brought its 51 violations to 21, not to 0. Run 53
routed clean, with a clock check of 4.462 ns of clk_core insertion (skew
0.349 ns, gate spread 0.000 ns, 93.1% gated) on the tree stage's database,
not the routed one (record 2.18 gives the routed figures), but its routed
repair stopped at -0.168 ns of setup at
the slow corner: an accumulator adder path whose output net (0.521 pF, 1.31
ns of slew) had been routed from the passage below the keep-out down into
the first channel and back, where two antenna diodes of the global-route
stage hold it. The passage was 107 um high in run 53 and 208 um in release
1.0.

Run 57 repeated run 53's ECO stage with one more step: after the routed
repair, a driver on a failing setup path whose slew at the slow corner
passes 1 ns gets a buf_16 beside it that takes its whole net, diodes
included. Two drivers were buffered, the adder's nand2_8 and a bank slice's
read-data register. A first try that put the buffer at the loads' centre
left the long wire on the nand2_8 and read -0.389 ns. With the buffer beside
the driver the detailed route stayed clean with no antenna fault, and setup
rose from -0.168 to -0.041 ns (total -0.136 ns), hold +0.109 ns, shift mode
+2.610 ns. The clock check (again on the tree stage) was unchanged. The
worst path left runs from a bank slice's read-data register through a
buf_4 of slew repair that drives eleven loads at 0.72 ns of slew into the
leading edge's magnitude adder, below the step's 1 ns bound. Run 57 found the drivers on an extraction of its own after the slew-limit
sizing. That extra extraction alone changed a few wires of release 1.0's
layout in the last router pass (setup +0.045 against +0.044 ns), so the
committed stage finds them on the sizing step's extraction and acts only
where setup fails, and release 1.0's layout is rebuilt unchanged. Run 58 ran the committed stage on run 53's routed
database with the bound lowered to 0.7 ns, to take in that buf_4: four
drivers were buffered, the route stayed clean, and setup fell back to
-0.133 ns, because a buf_16 now drives 0.741 pF at 1.11 ns of slew on an
accumulator control net. A buffer beside the driver helps only where the
wire is one long run to a group of loads. The outline of run 53 is the
candidate for the next attempt at release 1.1, which needs a placement fix
for the passage below the keep-out rather than more buffers.

2.18 The 5.61 mm2 outline: setup closed, clock tree missed (runs 59 to 61)
--------------------------------------------------------------------------

Run 53's routed database (2,820 x 1,990 um) was taken through three more
versions of the ECO stage, each from the same routed database, and once
through the flow again with one change at global route.

Run 59 routes the slow drivers' buffers of run 57 and then runs the routed
repair once more, since the buffers change the paths that the first repair
judged. Setup came to -0.038 ns (four endpoints, total -0.073 ns). The
worst path runs from an accumulator sum register to ``word_offset[16]``
through a clkbuf_16 of placement repair that drives 0.472 pF at 0.715 ns of
slew, and its capture flop is clocked 0.50 ns earlier than its launch flop
(4.021 against 4.523 ns). The four failing endpoints (``word_offset[13]``,
``[15]``, ``[16]`` and ``[17]``) share one leaf net, with 0.31 ns or more of
hold slack at their D pins and over 2.1 ns of setup slack on the paths that
they launch.

The stage's own view read that path 63 ps better (+0.025 ns), because the
layout stages leave scan_en free in the functional mode, which the sign-off
and the stage reports hold low. Its repair therefore stopped short.

Run 60 repeated the flow from the global route with the repair there aiming
at 0.1 ns of setup margin, for the detours of the detailed route. Its
detailed route closed, but setup fell to -0.108 ns (derotator table index
paths from ``load_now``) and hold to -0.080 ns, so the margin was dropped.

Run 61 adds a last step to the ECO stage, judged on the sign-off's view
(scan_en held low): where at most 16 setup endpoints still fail, the
failing flops whose hold and launch slacks both exceed 0.25 ns are clocked
later through a clkbuf_2 on their leaf net (useful skew). One buffer took
the four ``word_offset`` flops. The table compares runs 53, 59 and 61.

========================= =========== =========== ===========
Figure (flow reports)     Run 53      Run 59      Run 61
========================= =========== =========== ===========
Setup func, ss            -0.168 ns   -0.038 ns   +0.025 ns
Setup shift, ss           +2.610 ns   +2.603 ns   +2.603 ns
Hold, both modes          +0.109 ns   +0.109 ns   +0.109 ns
Router violations         0           0           0
Antenna nets              0           0           0
========================= =========== =========== ===========

Commit 3074a0d put run 61's outline and stage into the flow, and a clean
checkout of it rebuilt a DEF equal to run 61's. Its clock check on the
routed database (``make check-clock CLOCK_STAGE=7_eco``, as for release
1.0) then missed two bounds. The checks of runs 53 to 61 had run on the tree
stage's database, whose placement estimates read the tree 0.54 ns faster.

========================= ============ ============ ============
clk_core at ss            Run 61, tree Run 61,      Release 1.0,
                          stage        routed       routed
========================= ============ ============ ============
Insertion                 4.462 ns     4.998 ns     4.573 ns
Skew                      0.349 ns     0.790 ns     0.319 ns
Gate spread               0.000 ns     0.001 ns     0.002 ns
Gated share               93.1%        93.1%        93.1%
========================= ============ ============ ============

The latest region is the leading edge's (4.842 to 4.998 ns over all its
1,082 flops), then the south decoder's (up to 4.947 ns), while the trunk
reaches every gate at 1.185 ns. The whole leaf tree of those regions is
late, not a few far flops, so the ECO stage's far-leaf and slow-leaf steps
do not reach it; it needs a tree built for this outline. No outline smaller
than release 1.0's has therefore kept every target, and commit 33751d8
returned the flow to release 1.0's outline and ECO stage.

2.19 Late change: the STS key write-only (release 1.2, run 62)
--------------------------------------------------------------

Review finding G8 asked for STS_KEY0 to STS_KEY3 to read as zero. The
change is made on release 1.0's routed database (layout run 41, rebuilt
unchanged from this commit's flow), with the release's RTL, testbench,
constraints and flow left as they are. eco/rtl.patch returns zero for reads
of 0x18 to 0x1B in the configuration read port, and eco/tb.patch gives the
bench its expectations (verification 1.14).

Synthesis had folded the read mux into the host parser's response register
as AND-OR terms. Bits 1 to 31 of each key register pair with a select of
their own register, each select coming from one and2_4 (``_1394_``,
``_1415_``, ``_1416_``, ``_1418_``), and bit 0 of each register pair goes
through a 2:1 mux on address bit 0 whose output pairs with the pair's
select in ``_1366_``. flow/eco_change.tcl finds these by structure from the
staging registers, checks that every term of each select holds a key bit,
and ties input A of the four AND gates and pins A2 and B2 of ``_1366_`` to a
new conb_1. The table lists what changed.

========================== ==================================================
Item                       Change
========================== ==================================================
Cells added                ``eco_key_tie`` (conb_1); fill_1 and fill_4 in the
                           rest of the fill cell's site
Cells removed              ``FILLER_638_3809`` (fill_8), whose site the tie
                           cell takes
Cells moved or resized     none; every other cell was locked while the tie
                           cell was legalized
Pins moved to the tie net  ``_1394_/A``, ``_1415_/A``, ``_1416_/A``,
                           ``_1418_/A``, ``_1366_/A2``, ``_1366_/B2``
Nets whose pins changed    ``eco_key_tie_low``, ``_0223_``, ``_0176_``,
                           ``_0178_`` (all in ``u_host_link.u_parser``)
Nets with new wires        those four and ``net7702``, a neighbour that the
                           router moved
========================== ==================================================

The sign-off's frozen check, which leaves fill cells out, counts 1 cell
added, none removed, resized or moved, and 5 nets rerouted.

The router's own antenna cure, which ends each detailed route, put a diode
on an SRAM data net far from the change in a first try, although the
release's wires pass the sign-off's antenna check. The change's route
leaves that cure out and its antenna check then finds nothing. The stage
took 17 s and the flow's reports read setup +0.044 ns (func) and +2.375 ns
(shift) at ss and hold +0.108 ns, the release's figures. The change's
netlist is equivalent to the patched RTL synthesized again (``make
eco-check``), and its LEF abstract equals the release's (``make
eco-views``).

A first version of the change's equivalence target overrode the release's
synthesis variables in a sub-make, and the release's layout was rebuilt
from the patched netlist in the working copy before the change's script
stopped on the unexpected netlist. The check now takes the patched sources
by variables of its own.

3 Own checks seen to fail
=========================

Each of the project's own checks was run once on a bad input, and failed.

================================ ======================================== ==========================================
Check                            Bad input                                Result
================================ ======================================== ==========================================
``scripts/check_floorplan.py``   settings of a 3,000 um die with 50 um    outline, keep-out size and bank channels
                                 channels against the placed DEF          FAIL, exit 1
``scripts/check_flow.py``        copied reports with three unrouted       unmatched constraints, unrouted nets,
                                 nets, a router short, -0.125 ns hold     router DRC and hold FAIL, exit 1
                                 and an unmatched port in a log
``flow/check_clock.tcl``         placed database without a tree, and a    all bounds missed; 12 faults listed,
                                 copy without the STS gate                exit 1
``tests/scan_shift``             netlist with two scan data pins of one   tracer and shift simulation both FAIL
                                 chain swapped (``scan-shift-broken``)
equivalence check                routed netlist with one and2 turned      NOT-EQUIVALENT, exit 1, the changed cell
                                 into or2 (``equivalence-fault``)         named
``tests/reset_check``            a planted reset fault                    FAIL (reset check record)
``flow/eco_change.tcl``          run 61's routed database, whose repair   FAIL, select of STS_KEY2 bit 1 is not an
                                 had rebuilt two key selects as NAND      AND gate, exit 1, nothing written (the
                                 gates behind inverters                   script then took that form too)
patched testbench                release 1.0's read port in the patched   ``resetall`` fails with 32 mismatches
                                 RTL (sign-off fault entry)               (sign-off ``faults`` passes)
LEF compare of ``eco-views``     release LEF with one pin rectangle       ``cmp`` reports the difference, exit 1
                                 moved
================================ ======================================== ==========================================

The GDS merge stops on a DEF cell without a layout, a truncated DEF, a DEF
without components, a layer map without met3 and an SRAM layout left out.
