.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

====================
Layout runs
====================

1 Table of runs
===============

Each row is one run of the layout flow on the full-size netlist. Setup and
hold are worst slacks in ns at the last stage reached, in the functional
mode (setup at the slow corner, hold at both corners from the clock tree
on), with the shift mode's after the slash where it was measured. Overflow
is the global router's count of tracks over the derated capacity (20% held
back for detailed routing) on the whole die, with the array channels in
brackets; from run 8 on no gcell edge is short of tracks. DRC is the
router's count at the end of detailed routing. Area is the standard-cell
area in um2 after the stage. Runs 1 to 11 used ``LANES`` = 34 (91,540
synthesized cells), runs 12 and later ``LANES`` = 32 (89,966 cells). The
records give cause and outcome of the runs that decided something.

===== ================================ ======= ============== ============== ================== ===== ==========
Run   Change                           Stage   Setup          Hold           Overflow           DRC   Area
===== ================================ ======= ============== ============== ================== ===== ==========
1     cells seeded in their regions,   groute  -1.612         0.685          145,000 and more   n/a   1,318,087
      die 2,780 x 1,985 um, 50 um
      channels
2     placer's own start, density 0.50 groute  -1.312         n/a            36,792 (17,572)    n/a   1,173,314
3     as 2, density 0.60               groute  -1.384         n/a            42,254 (18,910)    n/a   1,167,381
4     correlator halves fenced         place   stopped        n/a            n/a                n/a   n/a
5     channels 90 um, row gap 103 um,  groute  -0.849         n/a            4,409 (2,751)      n/a   1,177,695
      die 2,940 x 2,040 um
6     as 5, 20% cell density in the    groute  n/a            n/a            3,626 (1,648)      n/a   1,179,245
      channels
7     channels 110 um, die 3,020 x     groute  n/a            n/a            2,361 (88)         n/a   1,175,644
      2,040 um
8     die height 2,120 um              groute  -0.028         n/a            206 (15)           n/a   1,185,944
9     bank rows on the row grid, clock route   not valid (a)  not valid (a)  590 (107)          0     n/a
      trees, detailed route
10    both modes repaired from the     route   not valid (a)  not valid (a)  485 (160)          0     n/a
      tree on
11    repair on an incremental global  eco     not valid (a)  not valid (a)  485 (160)          0     n/a
      route
12    ``LANES`` 32, routed repair by   eco     0.220 / 3.091  0.125 / 0.128  364 (151)          0     1,156,721
      rounds of route and extraction                                                                  (placed)
13    planned trunk to a gate hub,     eco     0.262 / 1.906  0.110 / 0.103  224 (123)          0     n/a
      scan enable free in repair,
      repair margins, scan_out buffers
14    clock slew aim 0.20 ns, npc.2    eco     0.049 / 2.420  0.068 / 0.068  378 (111)          0     1,141,247
      padding, PSDU buffer mirrored                                                                   (placed)
15    slew and load repair of the      eco     0.026 / 1.933  0.077 / 0.077  377 (113)          0     1,141,247
      test-mode net                                                                                   (placed)
16    die 2,565 x 1,830 um (4.69 mm2), place   -4.161         n/a            106,929 (20,847)   n/a   1,179,782
      50 um channels, run 15's netlist
17    write-back split by parity,      place   -2.115         n/a            107,704 (23,489)   n/a   1,186,044
      halves fenced along their rows
18    as 17, columns in read-to-write  place   -0.672         n/a            92,464 (23,177)    n/a   1,182,985
      order, one orientation
19    as 18, die 2,610 x 1,800 um      place   -2.569         n/a            128,230 (24,802)   n/a   1,184,432
20    as 18, die 2,900 x 2,070 um,     place   -0.412         n/a            6,201 (2,793)      n/a   1,184,029
      80 um channels
21    as 18, die 2,750 x 1,965 um,     place   -1.194         n/a            26,812 (13,522)    n/a   1,191,535
      70 um channels
22    regional gating in the RTL, die  place   -0.903         n/a            4,235 (561)        n/a   1,208,095
      2,920 x 2,015 um, 110 um
      channels
23    as 22, die 2,920 x 2,085 um      eco     0.175 / 1.536  0.114 / 0.114  985 (196) placed,   0     1,216,913
                                                                             2,408 routed              (placed)
24    clock slew aim 0.22 ns, enable   eco     0.030 / 4.762  0.104 / 0.048  8,844 (1,334)      0     1,210,736
      registers at the hub, DC                                                                        (placed)
      acquisition after gain steps
25    PSDU buffer snapped down onto    eco     0.078          0.105          n/a                0     n/a
      the core's grid
26    trunk and upper tree levels      eco     0.041 / 2.538  0.105 / 0.105  n/a                0     n/a
      wide-spaced, clk_scan port
      buffer
27    as 26, trees balanced on a       eco     0.036 / 2.758  0.113 / 0.113  n/a                0     n/a
      global route
28    as 27, delay cells beside the    eco     -0.001 / 0.882 0.100 / 0.100  n/a                0     n/a
      tree roots
29    as 26                            eco     0.041 / 2.538  0.105 / 0.105  5,347 (1,021)      0     1,210,859
                                                                                                      (placed)
30    port nets kept out of placement  eco     0.015 / 2.071  0.120 / 0.086  n/a                0     n/a
      repair
31    port buffers at global route     eco     0.034 / 2.533  0.108 / 0.108  n/a                0     n/a
32    as 31, tree slew aim 0.20 ns     eco     0.044 / 1.318  0.045 / 0.045  n/a                0     n/a
33    as 31, far flops moved at the    eco     0.014 / 2.100  0.121 / 0.056  n/a                0     n/a
      tree stage
34    as 31, far flops moved after     eco     -0.002 / 2.533 0.108 / 0.108  n/a                0     n/a
      the routed repair
35    as 34, moved before the repair   eco     -0.004 / 2.534 0.108 / 0.108  n/a                0     n/a
36    as 35, setup margin 20 ps        eco     0.023 / 2.534  0.108 / 0.108  n/a                0     n/a
37    as 36, moves limited to 400 /    eco     0.034 / 2.531  0.108 / 0.108  n/a                0     n/a
      200 um
38    as 37, slow leaves split,        eco     -0.588 / 2.371 0.108 / 0.108  n/a                0     n/a
      repair_design pass
39    as 37, slow leaves split         eco     0.045 / 2.377  0.108 / 0.108  n/a                0     n/a
40    as 39, drivers near the slew     eco     0.044 / 2.375  0.108 / 0.108  n/a                0     n/a
      limit sized
41    as 40, clean checkout of commit  eco     0.044 / 2.375  0.108 / 0.108  5,352 (1,003)      0     1,210,859
      bb0a96d (release)                                                                               (placed)
42    run 18's floorplan on the        place   -1.769         n/a            57,342 (23,080)    n/a   1,208,239
      release netlist (2,565 x 1,830)
43    banks unturned, R0 north, MX     place   -0.999         n/a            91,807 (40,935)    n/a   1,212,948
      south, 38 um channels, 4.70 mm2
44    as 43, slices fenced with their  place   -4.038         n/a            114,556 (37,020)   n/a   1,210,303
      half, 40 um middle gap
45    turned, 110 um channels,         place   -7.470 (c)     n/a            45,371 (9,035)     n/a   1,192,686
      2,610 x 1,800 um (4.70 mm2)
46    turned, 2,700 x 1,900 um         place   -0.867         n/a            33,048 (8,469)     n/a   1,213,763
      (5.13 mm2)
47    2,760 x 1,950 um (5.38 mm2)      place   -0.481         n/a            7,119 (1,059)      n/a   1,210,207
48    2,650 x 1,860 um (4.93 mm2)      place   -0.889         n/a            44,750 (13,435)    n/a   1,205,425
49    as 47, fences sized at 45%       place   -1.096         n/a            9,399 (3,494)      n/a   1,213,222
50    as 47, array 40 um higher        place   -0.912         n/a            22,643 (8,124)     n/a   1,212,081
51    2,730 x 1,925 um, fences at 45%, place   -1.998         n/a            25,744 (15,787)    n/a   1,207,536
      array 30 um higher
52    as 47, whole flow                route   not reached    not reached    16,119 (groute)    55    n/a
53    2,820 x 1,990 um (5.61 mm2),     eco     -0.168 / 2.610 0.109 / 0.109  9,262 (groute)     0     1,223,360
      array at y 320 um                                                                               (placed)
54    as 53, array at y 290 um         route   not reached    not reached    6,479 (groute)     51    1,216,774
                                                                                                      (placed)
55    2,870 x 2,020 um (5.80 mm2)      route   not reached    not reached    10,896 (groute)    14    1,214,228
                                                                                                      (placed)
56    2,840 x 2,010 um (5.71 mm2)      route   stopped        stopped        4,788 (groute)     345   n/a
57    as 53, slow drivers on failing   eco     -0.041 / 2.610 0.109 / 0.109  9,262 (groute)     0     n/a
      paths buffered in the ECO stage
58    as 57, committed step with its   eco     -0.133 / 2.610 0.109 / 0.109  9,262 (groute)     0     n/a
      bound at 0.7 ns
59    as 57, the routed repair run     eco     -0.038 / 2.603 0.109 / 0.109  9,262 (groute)     0     n/a
      again after the buffers
60    as 59, global-route repair to    eco     -0.108 / 2.475 -0.08 / -0.08  9,262 (groute)     0     n/a
      0.1 ns of setup margin
61    as 59, four flops clocked later  eco     0.025 / 2.603  0.109 / 0.109  9,262 (groute)     0     n/a
      through a clock buffer
62    release 1.0 (run 41) with the    change  0.044 / 2.375  0.108 / 0.108  n/a                0     n/a
      STS key write-only
63    second floorplan (plan 13.4),    place   -1.109         n/a            631                n/a   1,185,015
      2,610 x 1,800 um, port 0 to the
      logic
64    as 63, rows by the keep-out      eco     0.055 (d)      0.071 (d)      542                0     1,181,133
      blocked, fences from the rows'
      west end, whole flow
65    banks turned over (port 1 to the eco     -0.043 / 3.940 0.048 / 0.048  795                0     1,186,255
      logic), rows folded, keep-out
      gap blocked, whole flow
66    as 65, a buffer at each SRAM     eco     0.028 (d)      0.085 (d)      800 (groute)       0     1,182,821
      read output
67    as 66, row's slices and read     eco     -1.046 / 4.922 0.077 / 0.077  2,756 (groute)     0     1,190,956
      buffers in the row's fence
68    as 67, read buffers dont-touch   eco     0.027 / 4.439  0.070 / 0.070  2,248 (groute)     0     1,184,806
69    as 68, blocked rows cut, scan    eco     0.105 / 4.947  0.084 / 0.071  2,248 (groute)     0     1,184,806
      clock delayed into clk_adc
70    as 69, 104 spare groups placed   eco     0.038 / 4.573  0.102 / 0.102  2,631 (groute)     0     1,198,189
      and fixed after the scan stitch
71    release 1.2's change on run 70,  change  n/a            n/a            n/a                0     1,198,189
      route without the antenna cure
      (e)
72    as 71, antenna faults cured with change  0.038 / 4.575  0.102 / 0.102  n/a                0     1,198,189
      metal bridges (e)
73    ADC change on run 72, nearest    change  n/a            n/a            n/a                0     1,198,189
      inverters first (e)
74    as 73, NAND2 and NOR2 gates at   change  0.038 / 4.573  0.102 / 0.102  n/a                0     1,198,189
      25 um more than an inverter (e)
75    one spare register joined to a   change  n/a            n/a            n/a                0     1,198,189
      clock leaf and chain on a copy
      of run 74 (e)
76    as 70, the reach sampled on      eco     0.264 / 4.903  0.099 / 0.070  1,883 (groute)     0     1,199,458
      every row segment (116 groups)
77    as 76, cells that repair left    eco     0.045 / 5.236  0.102 / 0.102  1,804 (groute)     0     1,199,443
      with no load removed
78    release 1.2's change on run 77   change  0.045 / 5.236  0.102 / 0.102  n/a                0     1,199,443
      (e)
79    ADC change on run 78 (e)         change  0.045 / 5.236  0.102 / 0.102  n/a                0     1,199,443
80    one spare register joined to a   change  n/a            n/a            n/a                0     1,199,443
      clock leaf and chain on a copy
      of run 79 (e)
81    as 77, routed repair buffers a   eco     0.052 / 5.236  0.102 / 0.102  1,804 (groute)     0     1,199,443
      long SRAM read net, antenna
      faults cured to the margin
82    as 81, that buffer in the fence  eco     0.050 / 5.236  0.102 / 0.102  1,804 (groute)     0     1,199,443
      of the pin's row
83    release 1.2's change on run 82   change  0.050 / 5.236  0.102 / 0.102  n/a                0     1,199,443
      (e)
84    ADC change on run 83 (e)         change  0.050 / 5.236  0.102 / 0.102  n/a                0     1,199,443
85    one spare register joined to a   change  n/a            n/a            n/a                0     1,199,443
      clock leaf and chain on a copy
      of run 84 (e)
86    as 85, the procedure's walk to   change  n/a            n/a            n/a                0     1,199,443
      the gate through delay cells
      too (e)
87    SRAM port gates, read port       cts     0.217 / 4.849  0.070 / 0.070  n/a                n/a   1,202,019
      enabled through reset (f)
88    input pin buffers at the edge    eco     0.029 / 4.089  0.083 / 0.083  n/a                0     n/a
      on release 1.4's netlist (f)
89    SRAM port gates with trailing    cts     0.120 / 4.159  0.072 / 0.072  n/a                n/a   1,211,617
      edges, input pin buffers (f)
90    as 89, power recovery at         place   -0.185         0.547          n/a                n/a   1,201,691
      placement (f)
91    as 90, placer's own buffering    eco     0.020 / 3.413  0.068 / 0.068  1,272 (groute)     0     1,196,628
      virtual (f)
92    as 89, sweep after global route  cts     n/a            n/a            n/a                n/a   1,211,617
      (f)
93    as 90, with that sweep (f)       cts     0.038 / 2.359  0.058 / 0.066  n/a                n/a   1,201,691
94    as 91, taps at every row end     place   n/a            n/a            n/a                n/a   n/a
      (f)
95    as 91, SRAM port gates fixed     eco     0.027 / 6.168  0.067 / 0.056  3,310 (groute)     0     1,191,458
      before placement, taps beside
      the keep-out (f)
96    inferred clock gates on the      cts     -0.123 / 5.241 0.065 / 0.065  n/a                n/a   1,198,469
      release RTL (f)
97    inferred gates, reset bypass     cts     0.202 / 12.791 0.051 / 0.051  n/a                n/a   1,106,391
      removed, 16 a gate (f)
98    as 97, 32 a gate (f)             cts     0.101 / n/a    0.047 / n/a    n/a                n/a   n/a
99    as 97, trees behind the gates    cts     0.048 / 13.288 0.048 / 0.048  n/a                n/a   n/a
      (f)
100   inferred gates, synchronizer     cts     -0.163 / 8.592 0.000 / -0.237 n/a                n/a   n/a
      set by test_mode (f)
101   release 1.2's change on run 95   change  0.027 / 6.168  0.067 / 0.056  n/a                0     1,191,458
      (e)
102   ADC change on run 101 (e)        change  0.027 / 6.168  0.067 / 0.056  n/a                0     1,191,458
103   one spare register joined to a   change  n/a            n/a            n/a                0     1,191,458
      clock leaf and chain on a copy
      of run 102 (e)
104   as 95, wrapper registers         cts     n/a            n/a            n/a                n/a   1,193,958
      clocked by their port gates
      (f)
105   as 95, routed repair twins far   eco     0.029 / 6.158  0.067 / 0.056   n/a                0     1,191,458
      SRAM-root leaves (f)
106   release 1.2's change on run 105  change  0.029 / 6.158  0.067 / 0.056  n/a                0     1,191,458
      in the release run's checkout
      (e)
107   ADC change on run 106 (e)        change  0.029 / 6.158  0.067 / 0.056  n/a                0     1,191,458
108   outline 2,610 x 1,823.5 um,      place   -0.177         0.451          n/a                n/a   1,196,878
      reserve of full groups (g)
109   as 108, reserve before reach (g) place   -0.228         0.477          n/a                n/a   1,196,970
110   triangular spare grid, clock     place   n/a            n/a            n/a                n/a   1,195,827
      window of 50 um (g)
111   turned banks 4 rows lower,       place   -0.358         0.501          n/a                n/a   1,198,392
      window of 80 um (g)
112   as 111, slack given to area (g)  place   -0.871         0.323          n/a                n/a   1,196,400
113   as 111, repair margins 10/20 (g) place   -0.595         0.497          n/a                n/a   1,198,174
114   reserve groups of inverting      eco     0.060          0.068          n/a                0     1,198,382
      gates (g)
115   as 114, turned banks up (g)      place   -0.353         0.330          n/a                n/a   1,196,857
116   as 114, placement density 0.66   eco     0.047          0.098          n/a                0     1,193,468
      (g)
117   as 114, density 0.70 (g)         place   -0.424         0.384          n/a                n/a   1,188,560
118   as 116, tree skew aim 0.30 (g)   eco     n/a            n/a            n/a                n/a   1,193,468
119   as 116, SRAM tree apart (g)      eco     n/a            n/a            n/a                n/a   1,193,468
120   as 116, routed early-sink pad,   eco     n/a            n/a            n/a                n/a   1,193,468
      first form (g)
121   as 120, pad routed at the pin    eco     0.026          0.098          n/a                0     1,193,468
      (g)
122   run 121 rebuilt by the first     eco     0.026          0.098          n/a                0     1,193,468
      release run (g)
123   as 121, far SRAM-root twins      eco     0.047          0.098          n/a                0     1,193,468
      halfway to their register (g)
124   run 123 rebuilt by the second    eco     0.047          0.098          n/a                0     1,193,468
      release run (g)
125   not built: the second release    n/a     n/a            n/a            n/a                n/a   n/a
      run's changes (g)
126   not built, as 125 (g)            n/a     n/a            n/a            n/a                n/a   n/a
127   as 123, a buffer halfway along   eco     0.039          0.098          n/a                0     1,193,468
      far SRAM inputs (g)
128   run 127 rebuilt by the third     eco     0.039          0.098          n/a                0     1,193,468
      release run, release 1.6's base
      (g)
129   release 1.2's change on run 128  change  0.039          0.098          n/a                0     1,193,468
      (e)
130   ADC change on run 129, the       change  0.039          0.098          n/a                0     1,193,468
      hand-off (e)
131   release 1.6's flow on the RTL    eco     stopped        n/a            n/a                n/a   1,200,388
      with both late changes (h)
132   release 1.7's RTL (h)            eco     stopped        n/a            n/a                n/a   1,196,229
133   SRAM inputs held to 0.5 ns       route   -0.048         0.075          n/a                n/a   1,194,289
134   reserve to 16 gates, SRAM side   eco     stopped        n/a            n/a                n/a   1,202,458
      of placed buffers, no pad past
      the target
135   as 134, SRAM registers padded to eco     stopped        n/a            n/a                n/a   1,202,458
      their pins
136   as 135, SRAM branches timed at   eco     -0.056         0.028          n/a                n/a   1,202,458
      the macro pins from the root
137   as 136, reserve to the check's   eco     -0.014 / 3.617 0.031 / 0.031  n/a                0     1,192,296
      eight (h)
138   as 137, SRAM ports balanced,     eco     -0.283         0.023          n/a                n/a   1,192,296
      more routed repair rounds
139   as 138, far SRAM inputs buffered eco     0.026 / 5.577  0.026 / 0.026  n/a                0     1,192,296
      before the timing repair
140   as 139, scan clock cells made    eco     0.043          0.040          n/a                0     1,192,296
      clock cells, far SRAM input
      buffers beside the macro
141   as 140, three delay cells ahead  eco     -0.031 / 5.123 0.052 / 0.052  n/a                0     1,192,296
      of the clk_mac mux's scan input
142   as 141, limits step and SRAM     eco     n/a            n/a            n/a                n/a   1,192,296
      read buffers before the timing
      repair (h)
143   as 142, one delay cell ahead of  eco     0.029 / 4.712  0.041 / 0.041  n/a                0     1,192,296
      the clk_mac mux's scan input:
      release 1.7
===== ================================ ======= ============== ============== ================== ===== ==========

From run 16 on, a floorplan is judged by a global route of the placement
before the trees (``make place-congestion``), and its overflow is given in
the table. The same measure gave 628 tracks on the placement of run 14.
Runs 16 to 21 used the netlist with the split write-back and without the
regional gating of the configuration, report and ingress (90,654 cells; run
16 the netlist of run 15), runs 22 and 23 the gated RTL (92,423 cells) and
run 24 the RTL with DC acquisition after gain steps (92,656 cells). Run 24's
global route left 8,844 tracks over the derated capacity where run 23 left
2,408 on almost the same netlist; its detailed route still closed with no
violation. Its clock check gave 4.515 ns of insertion (4.520 in run 23),
0.585 ns of skew and 93.1% of the clk_core flops behind a regional gate.
Runs 30 to 40 ran from scratch copies of the repository, and record 2.14
gives their clock and sign-off figures. Runs 25 to 29 ran on a faster machine (about 8 minutes from synthesis to
GDS at 4 threads, detailed routing at 8); their global-route overflow was
kept only for run 29, and record 2.12 gives their clock figures. Runs 26
and 29 are the same flow and gave the same figures.

Runs 42 to 51 are placements judged by a global route of the placement
(``make place-congestion``), with the channels' share of the overflow in
brackets (for runs 43 and 44 the whole array box, with its middle gap).
From run 52 on the overflow is that of the flow's global route after the
tree. Run 52's detailed route ended with 55 violations (52 of them met1
spacing against the keep-out's obstruction) and 1,469 nets over the
antenna rule. Run 56 was stopped in detailed routing at 345 violations,
falling by about 10 a round. Runs 59 to 61 rerun the ECO stage on run 53's
routed database, except run 60, which reran the flow from the global route.
A clean checkout of run 61's flow (commit 3074a0d) rebuilt the same DEF, and
its routed clock check read 4.998 ns of clk_core insertion and 0.790 ns of
skew at ss. Records 2.15 to 2.18 give the runs.

(c) Placement with the resizer's failing-paths-only option, which repaired
nothing (record 2.15).

(d) The ECO stage's own estimate after its routed repair. The stage report
and the clock check were not run on run 64, whose working copy was rebuilt
with run 65's settings first, nor the stage report on run 66, whose clock
check read 4.431 ns of insertion and 0.492 ns of skew at ss. Run 64's
placed setup read -0.356 ns.

(e) A change on the routed database of the run before it, with no cell
added, removed or moved (record 2.23). Run 71 stopped on two antenna nets;
runs 73, 75, 80 and 85 were not timed by the stage report, and records
2.23 and 2.24 give the changed paths' slack of runs 74, 79 and 84. The changes were also
made on run 76, where the equivalence job refused a cell left with no load.
Runs 80 and 85 joined the spare register to a gated leaf that was not the
nearest gated register's, which the clock check's later rule rejects
(record 2.25). Run 75 used the same procedure and was not judged again. Run
86 joins the nearest. Run 70 was built twice, since its
stages read the router's hook, whose change concerns late changes only. The
figures are those of the first build, and the second was not compared.

(g) Release 1.6's outline (record 2.29). Area is at placement, with the
spare groups. Runs 115, 116, 118 to 121, 123 and 127 were made in a second copy of the
repository and run 117 in a third. Runs 118 to 120 missed a clock bound on
the routed database and runs 121 and 123 met all seven; runs 110 and 115
left cells of the clock window out of the spare groups' reach. Setup and
hold of the routed runs are the routed repair's own at its end. Run 122 is
run 121 as the first release run rebuilt it, whose sign-off failed the
clock-pin slew at tt by 0.57 ps, and run 124 is run 123 as the second
rebuilt it, whose sign-off failed the slew at two SRAM inputs at ss; both
runs were stopped in the base's sign-off, so runs 125 and 126 were never
built. Run 127 is the layout that the third release run rebuilt (record
2.29).

(h) Release 1.7 (record 2.30). Area is at placement, with the spare
groups. Run 131 holds release 1.6's RTL with both late changes applied,
runs 132 on release 1.7's RTL. Run 132's stages from global route on read
the SRAM input bound of run 133, which was set while it ran, and run 133's
routed figures are those of a routed repair started on its routed
database and not carried to the end. Runs 131, 132, 134 and 135 stopped in
the routed repair's early-sink step (more than 24 sinks to pad, or stopped
by hand in run 135), and the setup and hold of runs 136 to 138 are the
routed repair's own at its end, and from run 141 on those of the flow's
stage report on the routed database. Runs 137 and 140 to 143 were made in a
second copy of the repository, whose flow files equalled the working
copy's, and the working copy took over their build folders; run 142 was
stopped after its routed repair for run 143.

(f) Area and power recovery of release 1.5 (record 2.27). Runs 88 and 92
were made in a second copy of the repository and runs 96 to 100 in a third;
runs 97 to 100 used a scratch copy of the RTL without the reset test bypass
(run 100 with the synchronizers set by ``test_mode``), and none of them was
routed. Area is at placement. Run 94 stopped at placement with taps under
blockages. The routed clock of run 91 missed the insertion bound, and that
of runs 92 and 96 to 100 at the tree stage; run 95 met it (4.461 ns).

(a) The stage report of runs 9 to 11 ran an extraction that the timer never
read, so its routed slacks are those of wires without parasitics (record
2.6).

Run 12 was the first to go through the whole sign-off, and run 14 the last;
run 15 went through the checks that its change can move (records 2.9 and
2.10).
