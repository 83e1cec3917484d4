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

The picture (made by `make picture`) shows the routed block of layout run 41,
the release: the bank array in the middle, the PSDU buffer in the north-east
corner and the keep-out in the north-west corner.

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
| tools/README.rst | the team's tools, their versions and the step that each runs |

## Build and test

The test command is

    make ci

which `.ci/run` calls on a clean checkout. It runs the sign-off bench,
mutants and coverage beside synthesis, the layout flow from floorplan to the
routed repair, the GDS merge, the early sign-off on the placed design, the
project's own floorplan, flow, clock, scan-chain, scan-shift and reset
checks, the equivalence check of the final netlist against the RTL, and
the late change with its own checks.
`make gds` builds the layout, `make views` the hand-off views (LEF, Liberty,
netlists, SPEF, integration SDCs), `make duty` the enable duties of the
workload, and `make signoff` rebuilds everything, makes the views, runs the
own checks and the whole sign-off command, then does the same for the late
change of release 1.2 (`make eco` builds it on the release's routed
database, `make eco-check` runs its equivalence and pass rules, `make
eco-views` its views, whose LEF must equal the release's). The sign-off's record check
compares the rebuilt figures with runs/signoff.csv. After a change that
moves them, the file is renewed by hand (`signoff run
signoff/danburite_rxb.toml --record`) and committed with the change.
`make congestion-breakdown`, `make track-cost` and `make density-probe`
give the floorplan measurements of runs/records.rst 2.15.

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

The block is not signed off. The newest release is 1.2, release 1.0's
routed block with the STS key write-only (section Release 1.2); its figures
below are release 1.0's unless that section gives others. The area recovery
found no smaller outline that kept every target, so there is no release 1.1.
The release layout is layout run 41, a clean
checkout of commit bb0a96d (RTL of commit 8f8e809), rebuilt and judged by
`make signoff`: SIGNOFF OPEN, and the make target passed with the project's
own checks. The same layout was rebuilt from a clean checkout of commit
a023d53 beside the specification's folder, with `make signoff` comparing
its figures against runs/signoff.csv: SIGNOFF OPEN with 29 checks passed
(lock and record among them, with DRC, LVS, antennas, slack in both modes
at every corner, clocks, electrical, IR, power, crossings, equivalence,
rtl, gate-level bench, bench, coverage and mutants), the same figures as run
41, and only the die area goal open. Three targets that the sign-off command
does not measure are missed and listed in signoff/pending (insertion delay,
utilization and the outline's fit). Excerpts of both runs are in
runs/signoff_excerpts.txt and the figures in runs/signoff.csv. The commits
after a023d53 add the ECO stage's slow-driver step, which acts on no path of
this layout: continuous integration on commit 4b71767 (874 s, clean clone,
empty HOME) rebuilt a DEF identical to that of the a023d53 sign-off run.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Synthesized cells | about 90,000 | 92,645 standard cells at `LANES` = 32 (92,656 instances with the eleven SRAMs, as synthesis counts them) | sign-off `synth_cells`, plan 13.1 |
| Setup, all modes and corners | 0 ns | +0.054 (func, ss), +7.086 (shift, ss) ns | sign-off `slack`, run 41 |
| Hold, all modes and corners | 0 ns | +0.098 (func and shift, ff) ns | sign-off `slack`, run 41 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna nets | sign-off, run 41 |
| Static IR drop | 3% a rail | 2.00% vccd1, 2.07% vssd1 (estimate) | sign-off `ir`, run 41 |
| Power of the workload | none | 216.7 mW | sign-off `power`, run 41 |
| clk_core insertion delay | 4.5 ns | 4.573 ns (ss, 5% derate), 1.888 ns (ff) | clock check, run 41 |
| clk_core skew | 0.6 ns | 0.319 ns (ss), 0.187 ns (ff) | clock check, run 41 |
| Trunk arrival spread at the gates | 0.25 ns | 0.002 ns | clock check, run 41 |
| clk_core flops behind a regional gate | 90% | 93.1% (16,861 of 18,106) | clock check, run 41 |
| Clock-pin slew at tt | 150 ps | 131.8 ps | sign-off `clocks`, run 41 |
| Die area | 4,700,000 um2 | 6,088,200 um2 (2,920 x 2,085 um, aspect 1.40) | sign-off `goals`, plan 13.2 |
| Utilization, core and densest region | 56% | 36.0%, south band 45.6% | floorplan check, run 41 |
| Sample rate of the workload | 998.0 Msps | 998.4 Msps | sign-off bench |
| Twelve bench runs in Verilator | under 40 s | 20.8 s | sign-off bench, doc/verification.rst |
| Mutants | 85%, control 70% | 29 of 30, control 18 of 20 | sign-off `mutants`, run 41 |
| Coverage, lines and branches | 90% | 98.4%, 96.8% | sign-off `coverage` |

The layout figures are those of commit bb0a96d. Runs 40 and 41 gave the same
DEF, and the sign-off configuration's lock check, which can only run beside
the specification's folder, passed in the working copy (`signoff lock`).

## Closed and open

Closed in this release: the regional gating (nine gates at one hub, 93.1%
gated), the write-back split by parity, the DC acquisition at each start and
gain step with its tests (review G2 and G3), the clock-pin slew and port
buffers that the sign-off of run 29 failed (routed ECO stage, records 2.14),
the PSDU buffer's place on the core grid, the hand-off views (`make views`),
doc/clock_plan.rst and doc/integration.rst.

Open, each listed in signoff/pending with its best figure and cause:

- Die area 6,088,200 um2 against 4,700,000. Seven floorplans at the goal's
  area (layout runs 16 to 19 and 42 to 45), among them two with the banks'
  long edges facing the logic, left the global route short of tracks. The
  cause is measured: the logic alone routes at 81% placed density, and the
  overflow lies in the channels between the banks, which take 22 to 58% of
  the tracks of met1 to met4 (runs/records.rst 2.15 and 2.16). Outlines of
  5.38 to 5.80 mm2 came close, but none closed every target (records 2.17
  and 2.18).
  Utilization is therefore 36.0% against 56%.
- clk_core insertion 4.573 ns against 4.5 ns at ss with the 5% late derate
  (4.36 ns without it). Three approaches to the trees (records 2.12 and 2.14)
  did not bring it under. The 5.61 mm2 outline came to 4.998 ns on its
  routed database (run 61, record 2.18).
- The shift-mode timing model at ss is 75 ps pessimistic on one hold arc
  (host_in_valid) against the views check's 20 ps tolerance.
- Three mutants survive, each shown unobservable at the ports
  (doc/verification.rst section 3). No capture-mode constraints exist; only
  the scan shift is timed. Review finding G8 (STS key readable by the host)
  is open in release 1.0 and closed by release 1.2.

## Release 1.0

Tag `v1.0` marks the release commit. It delivers the RTL, testbench and
model, the layout flow that rebuilds the routed block of run 41 from a clean
checkout, the hand-off views built by `make views`, and the documents above.
Its design, flow and sign-off files are those of commit bb0a96d, on which
`make signoff` ran from a clean checkout and gave SIGNOFF OPEN (only the die
area goal open); the commits after it change documents, records, the pin
table script and the reasons in signoff/pending only. `signoff run --release`
was therefore not run, and the block is not signed off. Open: the die area
goal, the insertion delay target, the utilization target and one arc of
the shift-mode timing model.

## Release 1.2

Release 1.2 is release 1.0 with the STS key registers write-only: a read of
0x18 to 0x1B returns 00000000, every other register reads as before, and
the STS is checked against the key that was written (review G8, interface
section 8). It is a late change on release 1.0's routed database (layout
run 62, runs/records.rst 2.19): eco/rtl.patch and eco/tb.patch are applied
by `make eco` to copies under build/eco, the release's RTL, testbench,
constraints and flow stay as they are, and flow/eco_change.tcl ties the read
mux's key selects low with one tie cell on the site of a fill cell, every
other cell locked. Its sign-off configuration is
signoff/danburite_rxb_eco.toml, with a frozen table against the release's
routed DEF, the patched bench, the patched RTL synthesized again for the
equivalence check, and a fault entry that puts release 1.0's read port back
and must fail the bench. The hand-off database is build/eco/flow, and its
LEF abstract equals release 1.0's (`make eco-views`).

The figures below are from a clean checkout of commit b2a5f2b beside the
specification's folder, running the steps of `make signoff` (release 1.0
rebuilt with a DEF equal to run 41's, its views, own checks and sign-off,
then the change, its checks and views, and its sign-off recording its
figures for the first time, `--record`). The change's frozen table moved
from the layout tool's database to the routed DEF after a first run of that
checkout stopped on the database format (commit 79cc723), and the change's
route report got the name that the pass rules read (commit 81dac47); neither
touches the layout.

| Item | Release 1.0 sign-off | Release 1.2 (change) sign-off |
|---|---|---|
| Verdict | SIGNOFF OPEN, 29 passed, only die area open | SIGNOFF OPEN, 30 passed (frozen and faults among them), only die area open |
| Setup, func ss | +0.054 ns | +0.054 ns |
| Hold, ff | +0.098 ns | +0.098 ns |
| Power of the workload | 216.7 mW | 216.7 mW |
| Frozen: ports, pins, outline, placement, clock tree | n/a | unchanged |
| Cells added, removed, resized, moved | n/a | 1, 0, 0, 0 (fill not counted) |
| Nets rerouted | n/a | 5 (four with changed pins, one neighbour) |
| Bench on the release's RTL (fault entry) | n/a | fails, as it must (faults passed) |
| Synthesized cells | 92,645 | 92,590 (patched RTL, for the equivalence check) |

The release's configuration now takes its shared settings from
signoff/danburite_rxb.common.toml. `signoff run --release` was not run on
either configuration, since the die area goal stays open, and the block is
not signed off. Tag `v1.2` marks the commit that holds the change and its
recorded figures.

## Area recovery (release 1.1, not released)

The area-recovery work after release 1.0 measured the causes of the
overflow at the goal's area and tried seven more floorplans at that area
and ten smaller outlines (layout runs 42 to 61, runs/records.rst 2.15 to
2.18, design review F1 to F5). The smallest outline that routed clean,
2,820 x 1,990 um (5.61 mm2, run 53), ended its routed repair at -0.168 ns
of setup at the slow corner. Later ECO-stage steps closed setup on it
(+0.025 ns, hold +0.109 ns, run 61): the slow drivers of failing paths
buffered, the routed repair run again, and four flops clocked later through
a clock buffer. A clean checkout of that flow (commit 3074a0d) rebuilt the
same DEF, but its clock check on the routed database read clk_core
insertion 4.998 ns and skew 0.790 ns at ss, against 4.5 and 0.6 ns. The
4.462 ns reported for runs 53 to 58 had been measured on the tree stage's
database. The other outlines between 5.38 and 5.80 mm2 did not close their
detailed route, and those of 4.93 and 5.13 mm2 overflowed. No outline
smaller than release 1.0's has kept every target, so there is no release
1.1 and no tag `v1.1`, and commit 33751d8 returned the layout settings and
the ECO stage to those of release 1.0. The flow gained the congestion
breakdown, the density probe and the track-cost run, banks placed by row
orientation, and a step of the ECO stage that buffers a slow driver on a
path that still fails setup after the routed repair (it acts on no path of
release 1.0).

## RTL freeze

The RTL was frozen at commit a15403b (`LANES` = 32) and changed since with
reasons: commit 23a6f66 split the correlator's write-back by parity (the
global-route overflow of layout runs 2 to 8 and the outline miss), and
commit 8f8e809 added the regional gating and the DC acquisition (the clock
check's 67.2% gated share of run 14 and review findings R17, R18, R20 and
G3). The RTL is now frozen at commit 8f8e809.
