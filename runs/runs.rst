.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

====================
Layout runs
====================

1 Table of runs
===============

Each row is one run of the layout flow on the full-size netlist. Setup and
hold are worst slacks in ns in the functional mode at the slow corner
(setup) and at both corners (hold, from the clock tree on). Overflow is the
global router's count of tracks over the derated capacity (20% held back
for detailed routing) on the whole die, with the array channels in
brackets. Area is the standard-cell area in um2 after the stage. Runs 1 to
11 used ``LANES`` = 34 (91,540 synthesized cells), runs 12 and later
``LANES`` = 32 (89,966 cells). The records in section 2 give cause and
outcome of the runs that decided something.

===== ================================ ========== ======== ======== ======= ===================== ======= ==========
Run   Change                           Stage      Setup    TNS      Hold    Overflow              DRC     Area
===== ================================ ========== ======== ======== ======= ===================== ======= ==========
1     first placement, cells seeded    groute     -1.612   -368.4   0.685   145,000 and more      n/a     1,318,087
      in their regions, die 2,780 x
      1,985 um, 50 um channels
2     placer's own start, density 0.50 groute     -1.312   -7.6     n/a     36,792 (17,572)       n/a     1,173,314
3     as 2, density 0.60               groute     -1.384   -18.9    n/a     42,254 (18,910)       n/a     1,167,381
4     correlator halves fenced to      place      stopped  stopped  n/a     n/a                   n/a     n/a
      their bands
5     channels 90 um, row gap 103 um,  groute     -0.849   -1.96    n/a     4,409 (2,751)         n/a     1,177,695
      die 2,940 x 2,040 um
6     as 5, 20% cell density in        groute     n/a      n/a      n/a     3,626 (1,648)         n/a     1,179,245
      the channels
7     channels 110 um, die 3,020 x     groute     n/a      n/a      n/a     2,361 (88)            n/a     1,175,644
      2,040 um
8     die height 2,120 um              groute     -0.028   -0.46    n/a     206 (15)              n/a     1,185,944
9     bank row pitch on the row grid,  route      1.003    0        -0.021  590 (107)             0       n/a
      clock trees, detailed route
10    both modes repaired from the     route      0.750    0        -0.157  485 (160)             0       n/a
      tree on
11    routed repair on an incremental  eco        0.869    0        -0.157  485 (160)             0       n/a
      global route
12    ``LANES`` 32, routed repair by   see record 2.7
      rounds of route and extraction
===== ================================ ========== ======== ======== ======= ===================== ======= ==========

Clock tree trials on the placement of run 2 are listed in record 2.5.
