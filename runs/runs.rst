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
===== ================================ ======= ============== ============== ================== ===== ==========

(a) The stage report of runs 9 to 11 ran an extraction that the timer never
read, so its routed slacks are those of wires without parasitics (record
2.6).

Run 12 was the first to go through the whole sign-off, and run 14 the last;
run 15 went through the checks that its change can move (records 2.9 and
2.10).
