# Danburite-RXB

Danburite-RXB is the receive baseband of an 802.15.4z HRP UWB secure-ranging
chip. It takes ten 6-bit I/Q samples each 10.016 ns cycle from the ADC
(998.4 Msps), sums preamble symbols into ten SRAM banks, correlates them into
a 1,016-tap channel impulse response, finds and interpolates the first path,
checks the STS against an AES-128 counter-mode sequence, decodes the PHR and
PSDU, and returns a ranging report and the frame to the MAC. It is one flat
level, `danburite_rxb`, on sky130 (sky130_fd_sc_hd cells, ten
sky130_sram_1kbyte_1rw1r_32x256_8 banks and one
sky130_sram_1kbyte_1rw1r_8x1024_8 PSDU buffer), at 99.84 MHz.

![Routed layout](doc/layout.png)

The picture (made by `make picture`) shows the routed block of layout run
105, the base of release 1.5: the ten banks and the PSDU buffer on the
die's edges, the logic in one region between them, and the keep-out in the
north-west corner. The second picture (`make picture-spares`) marks the 116
spare groups in red on the placement of the hand-off database, which run
105 shares with run 95.

![Spare groups](doc/layout_spares.png)

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | design plan and specification: algorithms, phases, bank map, size, floorplan, clock, power grid, scan |
| doc/interface.rst | ports, registers, host packets, report fields and status codes |
| doc/units.rst | unit boundaries inside the block |
| doc/clock_plan.rst | clock plan: gates, trunk arrivals and skew by region |
| doc/integration.rst | integration datasheet: pins, supplies, keep-out, clocks, resets, port budgets, scan, SRAM models, views |
| doc/design_review.rst | review findings with their fix and the test or run that covers each |
| doc/verification.rst | testbench, cases, mutants and coverage |
| runs/runs.rst, runs/records.rst | table of layout runs and their records |
| eco/, eco.mk, flow/eco_change.tcl | the late change of release 1.2: patches, make rules and the change on the routed database |
| adc/, adc.mk, flow/eco_adc.tcl | the ADC change of release 1.4 in the metal layers: patches, make rules and the change on spare gates |
| flow/spares.tcl, flow/spare_register.tcl | the spare groups' placement, and the procedure for a spare register |
| tools/README.rst | the team's tools, their versions and the step that each runs |

## Build and test

The test command is

    make ci

which `.ci/run` calls on a clean checkout. It runs the sign-off bench,
mutants and coverage beside synthesis, the layout flow from floorplan to the
routed repair, the GDS merge, the early sign-off on the placed design, the
project's own floorplan, flow, scan-capture, clock, scan-chain, scan-shift
and reset checks, the failure runs of the capture and spare checks (`make
check-capture-faults`, `make spare-check-faults`), the equivalence check of
the final netlist against the RTL, and both late changes with their own
checks, the ADC change's stop conditions on bad inputs among them (`make
adc-check-faults`).
`make gds` builds the layout, `make views` the hand-off views (LEF, Liberty,
netlists, SPEF, integration SDCs), `make duty` the enable duties of the
workload, and `make signoff` rebuilds everything, makes the views, runs the
own checks and the whole sign-off command, then does the same for the late
change of release 1.2 (`make eco` builds it on the base's routed
database, `make eco-check` runs its equivalence and pass rules, `make
eco-views` its views, whose LEF must equal the base's) and for the ADC
change on the late change's database (`make adc`, `make adc-check`, `make
adc-views`). `make spare-register-run` joins one spare register to a clock
leaf and a chain on a scratch copy of the hand-off database and runs the
clock and chain checks. The sign-off's record check
compares the rebuilt figures with runs/signoff.csv. After a change that
moves them, the file is renewed (`make signoff SIGNOFF_FLAGS=--record`)
and committed with the change; `SIGNOFF_FLAGS=--release` applies the
release bars. `make congestion-breakdown`, `make track-cost`, `make
density-probe` and `make repair-by-unit` give the floorplan measurements of
runs/records.rst 2.15 and 2.20. `make power-breakdown POWER_RUN=DIR` splits
the workload's power of a sign-off run (`make power-run`) by group, unit,
region and clock domain, with the cell area by kind (records 2.26), `make
power-placed` estimates a placement's power with the workload's activity,
and `make signoff-excerpts` gathers the three configurations' sign-off
reports with paths relative to build/.

The project needs:

- `signoff`, the installed sign-off command, which judges the design
  (`signoff run signoff/danburite_rxb.toml`). Only its SIGNOFF PASS signs
  the block off.
- The team's synthesis, layout, simulation and equivalence tools, named only
  in tools/ (see tools/README.rst).
- OpenROAD for the layout picture, KLayout's Python module for the GDS
  merge, Verilator (run by sign-off), Python 3 and tclsh.
- The sky130A kit in `$PDK_ROOT` with sky130_fd_sc_hd and sky130_sram_macros,
  and the sky130hd platform files in `$FLOW_HOME`.

`build/` holds every output and is rebuilt from committed files. A stage is
redone when the content of its inputs changes.

## Status

Release 1.5 is the newest: release 1.4's outline, floorplan, macro places,
pins and spare groups, with each SRAM port clocked only in the cycles it is
selected (plan 18.1, RTL frozen again at commit 7eb7ab5), every input pin
buffered at its edge, and placement repair that gives spare slack back
(layout run 105, runs/records.rst 2.26 to 2.28). Release 1.2's change and the
ADC change are made again on it, and the hand-off
database is the ADC change's (build/adc/flow). Its figures come from `make
signoff SIGNOFF_FLAGS='-j 8 --release'` in a clean checkout of commit
92934ec beside the specification's folder. Releases 1.0 to 1.4 are
described below with the commits that rebuild them.

| Target | Bound | Measured, release 1.5 | Release 1.4 | Source |
|---|---|---|---|---|
| Synthesized cells | about 90,000 | 92,692 standard cells at `LANES` = 32 | 92,645 | sign-off `synth_cells`, plan 13.1 |
| Setup, all modes and corners | 0 ns | +0.149 (func, ss), +5.984 (shift, ss) ns | +0.255 (func, ss) ns | sign-off `slack` |
| Hold, all modes and corners | 0 ns | +0.073 (func, ff), +0.100 (shift, ff) ns | +0.102 (ff) ns | sign-off `slack` |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean (288,429 instances), 0 antenna nets | clean | sign-off |
| Static IR drop | 3% a rail | 0.76% vccd1, 0.79% vssd1, at a clock buffer near the centre (estimate) | 0.85%, 0.87% | sign-off `ir` |
| Power of the workload | 183.4 mW (goal of release 1.5) | 176.1 mW (13.6% below release 1.4) | 203.8 mW | sign-off `power`, `goals` |
| Die area | 4,700,000 um2 | 4,698,000 um2 (2,610 x 1,800 um, aspect 1.45) | the same | sign-off `goals`, plan 13.4 |
| clk_core insertion delay | 4.5 ns | 4.464 ns (ss, 5% derate), 1.839 ns (ff) | 4.205, 1.734 ns | clock check on the routed database, run 105 |
| clk_core skew | 0.6 ns | 0.468 ns (ss), 0.239 ns (ff) | 0.392, 0.175 ns | clock check, run 105 |
| Trunk arrival spread at the gates | 0.25 ns | 0.002 ns | 0.003 ns | clock check, run 105 |
| clk_core flops behind a regional gate | 90% | 93.0% (16,861 of 18,128; spare registers counted apart) | 93.1% | clock check, run 105 |
| Clock-pin slew at tt | 150 ps | 130.6 ps | 129.5 ps | sign-off `clocks` |
| Utilization of the core | 56% | 57.3% (listed, three attempts missed it) | 57.7% | floorplan check, runs 95 and 105 (one placement) |
| Utilization by region | plan bound 75% | ingress corner 68.0%, south band 55.9%, north band 55.9%, east strip 58.5% | 67.8, 56.4, 55.9, 59.4% | floorplan check, runs 95 and 105 (one placement) |
| Input pin nets | flow audit, 100 um | every input within 100 um (host_in_data[5] 379 um in release 1.4) | listed | flow audit, run 105 |
| Spare groups | plan 14: every cell within 110 um, 8 free inverting gates within 150 um | 116 groups, 14,804 um2; farthest cell 105.9 um; at least 8 | 106.6 um; at least 8 | floorplan check, runs 95 and 105 (one placement) |
| Capture timing (own check) | 0 ns | setup +6.158 ns (ss), hold +0.056 ns (ff) | +5.236, +0.102 ns | `make check-capture`, run 105 |
| Sample rate of the workload | 998.0 Msps | 998.4 Msps | 998.4 | sign-off bench |
| Twelve bench runs in Verilator | under 40 s | 17.6 s | 13.0 s | sign-off bench, doc/verification.rst |
| Mutants | 85%, control 70% | 29 of 30, control 18 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 98.4%, 96.8% | 98.4%, 96.8% | sign-off `coverage` |

## Closed and open

Closed in release 1.5 (runs/records.rst 2.26 to 2.28, plan 18, review P1 to
P9):

- The power and area of release 1.4's base measured and split by group,
  unit, region and clock domain before any change (`make power-breakdown`,
  runs/power_run82.txt): the SRAM clock pins drew 42.05 mW of 203.8 mW,
  while the workload selects a bank's write port in 12.9% of its cycles and
  its read port in 36.8%.
- Each SRAM port clocked only when selected, in the cycle after and
  through reset (RTL commits 5dd6eed and 7eb7ab5). The SRAM clock pins fall
  to 9.62 mW and the workload's power to 176.24 mW, 13.5% less, against the
  goal of 183.4 mW. A review of the plan found that a stopped read clock
  held the last row's wordline open while the accumulator wrote back into
  it (P1), which the trailing edge cures.
- Every input pin buffered at its edge by the flow's own buffer. The views'
  two slow-corner rows and the audit's long pin net leave the pending list,
  and all four timing models agree with the flat block within 15.5 ps.
- Both late changes made again on the new base, with no cell added,
  removed, moved or resized (runs 101 and 102 on run 95, and again by the
  release run on run 105), and the spare-register procedure shown on a copy
  of run 95's hand-off database (run 103).
- The clock-pin slew at tt held after a miss: run 95's sign-off found four
  SRAM wrapper registers at up to 164 ps, and the routed repair now twins
  their leaf drivers (run 105, 130.6 ps).

`.ci/run` passed on a clean clone of commit db84763 with an empty HOME
(1,515 s).

Open, each listed in signoff/pending with its figure and cause, or below:

- Utilization of the core 57.3% against 56% within a point. Three attempts
  were made (records 2.27): clock gates inferred by synthesis placed at
  53.3%, but synthesis infers none unless the reset synchronizers' test
  bypass is changed, and the gates added 0.7 to 1.2 ns of insertion against
  the 4.5 ns bound; placement repair that gives slack back reached 57.6%;
  the SRAM port gates fixed before placement 57.3%. What limits it is the
  repair that the clock needs at this outline (about 120,000 um2 over the
  synthesized scan netlist) and the tree's 0.04 ns of insertion margin.
  The die area goal rules.
- Three mutants survive, each shown unobservable at the ports
  (doc/verification.rst section 3). Sign-off times no capture mode; the
  own capture check stands in. With the STS key write-only, a fault in a
  key register shows only through an STS reception (doc/verification.rst
  1.14).
- Weaknesses that probes found: the bench notices a wrong idle level at the
  ADC pins only in its `agc` test, and a wrong level during reset in none
  of the five tests that were run on it. The ADC change's router-violation
  case plants a line in the router's report rather than a real violation.
  Run 75's spare-register join, made by the old procedure, was not judged
  again. The clock check takes the nearest gated register by cell centre,
  and an exact tie in distance is broken in no set order.
- The power by phase of a reception in the integration datasheet (section
  4.1) is an estimate from the workload's average and the enables' duties,
  not a measurement in windows of the run. An SRAM port gate's enable has
  about 0.8 ns less than the path to its `csb` pin (review P3); it is timed,
  and met, as the gate's setup check. A reset asserted inside a port gate's
  setup window can cut one SRAM clock pulse short (review P7); the function
  holds at every phase tried.

## Releases

A checkout holds no tags, so each release is named by its commit. Each is
rebuilt from its commit with `make signoff`, which builds the layout, the
views and the late changes, runs the own checks and judges every sign-off
configuration that the commit holds.

### Release 1.5

Commit 92934ec, which holds the recorded figures (runs/signoff.csv) and
which the release run built and judged. Later commits add documents, the
sign-off excerpts and the SRAM port checks, and change no design, flow or
sign-off file. Three configurations: the base (layout run 105,
signoff/danburite_rxb.toml), release 1.2's change on it (run 106,
signoff/danburite_rxb_eco.toml) and the ADC change on that (run 107,
signoff/danburite_rxb_adc.toml), which is the hand-off. The recorded figures (runs/signoff.csv) were written by
`signoff run --record --only
bench,size,placement,slack,exceptions,constrained,power,routing` on each
configuration in the working copy on layout run 95, which run 105 differs
from only by six clock buffers of the routed repair, and the release runs
compared run 105 with them within the 2% of the record check
(runs/records.rst 2.28).

A clean checkout of commit 92934ec beside the specification's folder ran
`make signoff SIGNOFF_FLAGS='-j 8 --release'` (7,098 s, exit
0): it rebuilt the layout, the views and both changes, ran every
own check, and judged all three configurations with the release bars.

| Item | Base | Release 1.2's change | ADC change (hand-off) |
|---|---|---|---|
| Verdict, `--release` | SIGNOFF PASS, 30 passed (record 16 of 16 among them) | SIGNOFF PASS, 32 passed (record 16 of 16) | SIGNOFF PASS, 32 passed (record 16 of 16) |
| Setup, ss (func, shift) | +0.149, +5.984 ns | +0.149, +5.984 ns | +0.149, +5.984 ns |
| Hold, ff (func, shift) | +0.073, +0.100 ns | +0.073, +0.100 ns | +0.073, +0.100 ns |
| DRC, LVS, antennas | 0, clean (288,429 instances), 0 | 0, clean, 0 | 0, clean, 0 |
| Static IR drop | 0.76% vccd1, 0.79% vssd1 | 0.76%, 0.79% | 0.76%, 0.79% |
| Power of the workload (goal 183.4 mW) | 176.11 mW | 176.11 mW | 176.15 mW |
| Clock-pin slew at tt | 130.6 ps | 130.6 ps | 130.6 ps |
| Frozen | n/a | ports, pins, pin order, outline, placement, clock tree: 0 changes | base layers, ports, pins, pin order, outline, clock tree: 0 changes |
| Cells added, removed, resized, moved | n/a | 0, 0, 0, 0 (goals 0) | 0, 0, 0, 0 (goals 0) |
| Nets rerouted | n/a | 9 | 47 |
| Bench without the change's RTL patch (fault entry) | n/a | fails (resetall), as it must | fails (workload), as it must |
| Synthesized cells | 92,692 | 93,122 | 92,732 |
| Bench runs in Verilator | 17.6 s | 17.7 s | 16.5 s |

All three configurations passed the release bars, so release 1.5 is signed
off by the sign-off command. The project's own floorplan check still lists
the core's utilization, 57.3% against 56% (the pending list's
`floorplan/utilization`, three attempts in runs/records.rst 2.27), so
release 1.5 misses that target of the specification. Against release 1.4 it closes the
workload's power goal (176.11 mW against 183.4 mW, 13.6% below 203.8 mW),
the input pin nets and both views rows, and leaves the utilization as
open as before but 0.4 points lower. Excerpts of the runs are in
runs/signoff_excerpts.txt.

### Release 1.4

Release 1.4 closed the spare groups in the base layers (plan 14, review M1
to M3), the block on release 1.3's outline with the RTL unchanged (run 82),
release 1.2's change on a group's tie, the ADC change in the metal layers
alone, and the spare-register procedure (run 85). The own checks added
after it, the capture timing among them, are in runs/records.rst 2.25.

Commit 7091160, whose design, flow and sign-off files equal those of commit
41d0de0 and which adds the recorded figures (runs/signoff.csv).
Three configurations: the base (layout run 82, signoff/danburite_rxb.toml),
release 1.2's change on it (run 83, signoff/danburite_rxb_eco.toml) and the
ADC change on that (run 84, signoff/danburite_rxb_adc.toml), which is the
hand-off. The ADC change expects offset-binary samples at the ADC pins; the
base and release 1.2's change expect two's complement (interface section
1.1).

A clean checkout of commit 41d0de0 beside the specification's folder
rebuilt the layout (a DEF equal to the working copy's run 82) and the views
(`make gds views`, the two slow-corner arcs listed). Brought to commit
7091160, which adds runs/signoff.csv, it ran `make signoff
SIGNOFF_FLAGS='-j 8 --release'`: every own check passed (floorplan with the
utilization listed, flow audit, clock, scan chains, scan shift, reset on RTL
and netlist, equivalence), both changes were made with their checks and
views (each LEF equal to the base's), and all three configurations passed
the release bars. Release 1.4 is signed off. The record's figures were
written before by `signoff run --record --only
bench,size,placement,slack,exceptions,constrained,power,routing` on each
configuration in the working copy (runs/records.rst 2.24), so no separate
`--record` run of the whole sign-off was made; the `--release` runs compare
every figure with them.

| Item | Base | Release 1.2's change | ADC change (hand-off) |
|---|---|---|---|
| Verdict, `--release` | SIGNOFF PASS, 30 passed (record 16 of 16 among them) | SIGNOFF PASS, 32 passed (record 16 of 16) | SIGNOFF PASS, 32 passed (record 16 of 16) |
| Setup, func ss | +0.255 ns | +0.255 ns | +0.255 ns |
| Hold, ff | +0.102 ns | +0.102 ns | +0.102 ns |
| DRC, LVS, antennas | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| Static IR drop | 0.85% vccd1, 0.87% vssd1 | 0.85%, 0.87% | 0.85%, 0.87% |
| Power of the workload | 203.8 mW | 203.8 mW | 203.8 mW |
| Clock-pin slew at tt | 129.5 ps | 129.5 ps | 129.5 ps |
| Frozen | n/a | ports, pins, pin order, outline, placement, clock tree: 0 changes | base layers, ports, pins, pin order, outline, clock tree: 0 changes |
| Cells added, removed, resized, moved | n/a | 0, 0, 0, 0 (goals 0) | 0, 0, 0, 0 (goals 0) |
| Nets rerouted | n/a | 16 | 45 |
| Bench without the change's RTL patch (fault entry) | n/a | fails (resetall), as it must | fails (workload), as it must |
| Equivalence with the synthesized RTL | 19,877 registers | 19,877 registers, patched RTL | 19,877 registers, patched RTL |
| Synthesized cells | 92,645 | 92,590 | 92,660 |
| Bench runs in Verilator | 13.0 s | 15.5 s | 19.3 s |

The ADC change's spare gates stand 35.4 to 80.2 um from their capture
registers (15 inverters, 3 NAND2 and 2 NOR2 gates with joined inputs in
four groups of the ingress corner), with 1,487 um of wire added over 44
nets. Its changed paths' worst slacks are +6.935 ns setup at ss and +0.340
ns hold at ff in the functional mode, +36.919 and +0.340 ns in shift mode
(runs/records.rst 2.23 and 2.24). `.ci/run` passed on a clean clone of
commit 92f9ee5 with an empty HOME (1,215 s), and `make ci-layout` on one of
commit 7091160 (1,028 s); later commits change documents only. Excerpts of the sign-off runs are in
runs/signoff_excerpts.txt.

### Release 1.3

Commit 364a335 (no spare groups), whose design, flow and sign-off files equal those of commit
3fd747c and which adds the recorded figures (runs/signoff.csv). The layout of
run 69 on the second floorplan, release 1.2's change made on its routed
database by `make eco`, and the hand-off views of both (`make views`, `make
eco-views`). The hand-off database is the changed one, build/eco/flow.

`make signoff SIGNOFF_FLAGS='-j 8 --record'` in a clean checkout of commit
3fd747c beside the specification's folder rebuilt the layout (a DEF equal to
that of the working copy's run 69), built and checked the views, passed
every own check (floorplan with the utilization listed, flow audit, clock,
scan chains, scan shift, reset on RTL and netlist, equivalence), made the
late change and its checks, and judged both configurations. The same
checkout, brought to commit 364a335, then ran `signoff run --release` on
each configuration, and both passed the release bars: release 1.3 is signed
off. A first release run of the late change had stopped after its frozen
check when the machine's disk filled, and gave no verdict. It was run again
from the start.

| Item | Release configuration | Late change configuration |
|---|---|---|
| Verdict, `--record` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed (frozen, goals and faults among them) |
| Verdict, `--release` | SIGNOFF PASS, 30 passed (record 16 of 16 among them) | SIGNOFF PASS, 32 passed (record 16 of 16 among them) |
| Setup, func ss | +0.370 ns | +0.370 ns |
| Hold, ff | +0.084 ns | +0.084 ns |
| Die area | 4,698,000 um2 | 4,698,000 um2 |
| Static IR drop | 0.86% vccd1, 0.87% vssd1 | 0.87% |
| Power of the workload | 205.0 mW | 205.0 mW |
| Frozen: ports, pins, pin order, outline, placement, clock tree | n/a | 0 changes |
| Cells added, removed, resized, moved | n/a | 1, 0, 0, 0 (fill not counted; goals at most 1, 0, 0, 0) |
| Nets rerouted | n/a | 8 |
| Bench on the release's RTL (fault entry) | n/a | fails, as it must (faults passed) |
| Synthesized cells | 92,645 | 92,590 (patched RTL, for the equivalence check) |

Excerpts of the runs are in runs/signoff_excerpts.txt.

### Release 1.2

Commit a245561. Release 1.0 with the STS key registers write-only: a read of
0x18 to 0x1B returns 00000000, every other register reads as before, and the
STS is checked against the key that was written (review G8, interface
section 8). The change was made on release 1.0's routed database (layout run
62, runs/records.rst 2.19). From a clean checkout of commit b2a5f2b beside
the specification's folder, running the steps of `make signoff`: the release
SIGNOFF OPEN with 29 checks passed and record 16/16, the change SIGNOFF OPEN
with 30 passed (frozen: 1 cell added, none removed, resized or moved, 5 nets
rerouted; faults: the bench fails on release 1.0's read port), each with only
the die area goal open (6,088,200 um2). Setup +0.054 ns (func, ss), hold
+0.098 ns, power 216.7 mW for both. `signoff run --release` was not run.

### Release 1.0

Commit 481fffd, whose design, flow and sign-off files equal commit bb0a96d.
The first floorplan, with the bank array across the middle of a 2,920 x
2,085 um die (layout run 41). `make signoff` from a clean checkout gave
SIGNOFF OPEN with 27 checks passed and only the die area goal open: setup
+0.054 ns (func, ss), hold +0.098 ns (ff), DRC 0, LVS clean, antennas 0,
IR 2.00% and 2.07%, power 216.7 mW. The own checks missed clk_core insertion
(4.573 ns at ss), utilization (36.0%) and one arc of the shift-mode timing
model. `signoff run --release` was not run.

### Area recovery (no release 1.1)

The area-recovery work after release 1.0 measured the causes of the overflow
at the goal's area and tried seven more floorplans at that area and ten
smaller outlines, all with the bank array in the middle (layout runs 42 to
61, runs/records.rst 2.15 to 2.18, design review F1 to F5). None smaller
than release 1.0's kept every target: the smallest that routed clean (5.61
mm2, run 61) closed setup but its routed clock came to 4.998 ns of insertion
and 0.790 ns of skew. Those measurements led to the second floorplan.

## RTL freeze

The RTL was frozen at commit a15403b (`LANES` = 32) and changed since with
reasons: commit 23a6f66 split the correlator's write-back by parity (the
global-route overflow of layout runs 2 to 8 and the outline miss), and
commit 8f8e809 added the regional gating and the DC acquisition (the clock
check's 67.2% gated share of run 14 and review findings R17, R18, R20 and
G3). Release 1.5 changed it twice more, with the power breakdown of
release 1.4's base as the reason (runs/records.rst 2.26: the 22 SRAM clock
pins drew 42.05 mW whether or not their port was selected): commit 5dd6eed
gave each SRAM port a clock gate of its own (plan 18.1), and commit 7eb7ab5
gave the read port the trailing edge that the write port had (review P1).
Commit f264142 clocked the two registers that hold each gate open by that
gate's own output, to take them off the SRAM root, where four of them broke
the clock-pin slew bound at tt. Its netlist placed with a slower tree and
missed clk_core insertion (run 104), so commit aeb2c22 reverted it, and the
routed repair mends the slew instead (records 2.28). No function is cut or
added, `LANES` stays 32, and the locked testbench is unchanged. The RTL is
now frozen at commit 7eb7ab5, and rtl/ has not changed since.

Two changes of function were made after the release, each as a patch to a
copy of the frozen RTL and testbench, made on the routed database and
judged by a sign-off configuration of its own. Release 1.2's change makes
the STS key registers write-only (review G8, eco/). Release 1.4's ADC
change takes the ADC's samples in offset binary, as the ADC delivers them,
by inverting bit 5 of each of the 20 samples between the capture registers
and the FIFO (plan 14.4, adc/), so that everything
behind the FIFO sees two's complement as before.
