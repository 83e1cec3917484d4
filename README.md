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
121, whose placement release 1.6's base (run 128) shares: the ten banks and
the PSDU buffer on the die's edges, the logic in one region between them,
and the keep-out in the north-west corner. The second picture (`make
picture-spares`) marks the 95 spare groups and the 16 reserve groups in red
on the placement of the hand-off database; the reserve stands denser in the
ingress corner, round the ADC capture registers.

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
| eco/, eco.mk, flow/eco_change.tcl, signoff/danburite_rxb_eco.toml | the late change of release 1.2 on the routed database: patches, make rules, change script and sign-off configuration; outside the build and CI from release 1.7, whose RTL holds the change; they run at commit 6965baf (release 1.6) |
| adc/, adc.mk, flow/eco_adc.tcl, tests/adc_faults/, signoff/danburite_rxb_adc.toml | the ADC change of release 1.4 on spare gates in the metal layers, with its fault cases; outside the build and CI from release 1.7 likewise, and run at commit 6965baf |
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
the final netlist against the RTL, the SRAM port checks, and the pin-to-bin
latency at six clock placements under the simulator (`make latency`).
`make gds` builds the layout, `make views` the hand-off views (LEF, Liberty,
netlists, SPEF, integration SDCs), `make duty` the enable duties of the
workload, and `make signoff` rebuilds everything, makes the views, runs the
own checks and the whole sign-off command. The flow check (`make
check-flow`) also reports the worst SRAM input transition at the slow,
typical and fast corners against 0.5 ns. `make spare-register-run` joins
one spare register to a clock leaf and a chain on a scratch copy of the
routed database and runs the clock and chain checks. The sign-off's record check
compares the rebuilt figures with runs/signoff.csv. After a change that
moves them, the file is renewed (`make signoff SIGNOFF_FLAGS=--record`)
and committed with the change; `SIGNOFF_FLAGS=--release` applies the
release bars. `make congestion-breakdown`, `make track-cost`, `make
density-probe` and `make repair-by-unit` give the floorplan measurements of
runs/records.rst 2.15 and 2.20. `make power-breakdown POWER_RUN=DIR` splits
the workload's power of a sign-off run (`make power-run`) by group, unit,
region and clock domain, with the cell area by kind (records 2.26), `make
power-placed` estimates a placement's power with the workload's activity,
and `make signoff-excerpts` gathers the sign-off report's items with paths
relative to build/.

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

Release 1.6 is the newest: release 1.5's RTL (frozen at commit 7eb7ab5)
and netlist on an outline derived at the specification's 56% utilization,
2,610.3 x 1,823.5 um (plan 19), with the clock mux fixed at its port, a
spare reserve that the ADC change leaves whole, and the clock with 0.19 ns
of insertion margin (layout run 128, the release run's rebuild of run 127,
runs/records.rst 2.29). Release 1.2's change and the ADC change are made
again on it, and the hand-off database is the ADC change's
(build/adc/flow). Its figures come from `make signoff SIGNOFF_FLAGS='-j 8
--release'` in a clean checkout of commit 6965baf beside the
specification's folder. Releases 1.0 to 1.5 are described below
with the commits that rebuild them.

| Target | Bound | Measured, release 1.6 | Release 1.5 | Source |
|---|---|---|---|---|
| Synthesized cells | about 90,000 | 92,692 standard cells at `LANES` = 32 | 92,692 | sign-off `synth_cells`, plan 13.1 |
| Setup, all modes and corners | 0 ns | +0.182 (func, ss), +6.910 (shift, ss) ns | +0.149 (func, ss), +5.984 (shift, ss) ns | sign-off `slack` |
| Hold, all modes and corners | 0 ns | +0.097 (func, ff), +0.097 (shift, ff) ns | +0.073 (func, ff), +0.100 (shift, ff) ns | sign-off `slack` |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean (295,991 instances), 0 antenna nets | clean | sign-off |
| Static IR drop | 3% a rail | 0.72% vccd1, 0.72% vssd1, at clock buffers near the centre (estimate) | 0.76%, 0.79% | sign-off `ir` |
| Power of the workload | 183.4 mW (goal of release 1.5) | 175.35 mW (4.4% below the goal) | 176.1 mW | sign-off `power`, `goals` |
| Die area | 4,760,000 um2 (the limits of release 1.6) | 4,759,882 um2 (2,610.3 x 1,823.5 um, aspect 1.43) | 4,698,000 um2 against 4,700,000 | sign-off `goals`, plan 19.1 |
| clk_core insertion delay | 4.5 ns | 4.313 ns (ss, 5% derate), 1.780 ns (ff) | 4.464, 1.839 ns | clock check on the routed database, run 128 |
| clk_core skew | 0.6 ns | 0.543 ns (ss), 0.249 ns (ff) | 0.468, 0.239 ns | clock check, run 128 |
| Trunk arrival spread at the gates | 0.25 ns | 0.001 ns | 0.002 ns | clock check, run 128 |
| clk_core flops behind a regional gate | 90% | 93.0% (16,861 of 18,128; spare registers counted apart) | 93.0% | clock check, run 128 |
| Clock-pin slew at tt | 150 ps | 132.9 ps | 130.6 ps | sign-off `clocks` |
| Utilization of the core | 56% | 55.87% (1,193,468 um2 over 2,136,328 um2) | 57.3% (listed) | floorplan check, runs 121 and 128 (one placement) |
| Utilization by region | plan bound 75% | ingress corner 65.9%, south band 55.3%, north band 54.0%, east strip 56.4% | 68.0, 55.9, 55.9, 58.5% | floorplan check, runs 121 and 128 (one placement) |
| Input pin nets | flow audit, 100 um | every input within 100 um | every input within 100 um | flow audit, run 128 |
| Spare groups | plan 14 and 19.4: every cell within 110 um, 8 free inverting gates within 150 um, also after the ADC change | 95 groups and 16 reserve groups, 13,465 um2; farthest cell 107.7 um; at least 8 on the base and after the ADC change | 116 groups; after the ADC change 183 cells under 8 | floorplan check, run 128 and its hand-off |
| Capture timing (own check) | 0 ns | setup +3.556 ns (ss), hold +0.056 ns (ff) | +6.158, +0.056 ns | `make check-capture`, run 128 |
| Sample rate of the workload | 998.0 Msps | 998.4 Msps | 998.4 | sign-off bench |
| Twelve bench runs in Verilator | under 40 s | 14.5 s | 17.6 s | sign-off bench, doc/verification.rst |
| Mutants | 85%, control 70% | 29 of 30, control 19 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 98.4%, 96.8% | 98.4%, 96.8% | sign-off `coverage` |

## Closed and open

Closed in release 1.6 (plan 19, clock plan 5 and 6, runs/records.rst 2.29):

- The core's utilization at the specification's 56%: the outline derived
  from release 1.5's placed netlist (plan 19.1), 2,610.3 x 1,823.5 um within
  the die area goal of 4,760,000 um2, placed at 55.87% (run 121), every
  region under 75%. The `floorplan/utilization` row has left the pending
  list, and the floorplan check now wants the core at most at the goal.
- The spare reserve after the known late change: on release 1.5's hand-off
  183 cells had fewer than eight free inverting spares within 150 um; on
  release 1.6's none has, and the floorplan check judges that bound on the
  hand-off database (seen to fail on run 107's and on a copy with the
  reserve counted as taken).
- Margin on the clock: the clock mux stands at its port, so the gates take
  the trunk at 1.187 ns against 1.477 ns, and the routed insertion is
  4.313 ns, 0.187 ns under the bound (aim 0.1 ns). A routed delay cell
  brings a sink more than 0.55 ns before the latest within the skew bound
  (run 116 had missed it by 3 ps).
- Both late changes made again on the new base, each with no cell added,
  removed, resized or moved, and the spare-register procedure shown on the
  new hand-off database (`make spare-register-run`).

`.ci/run` passed on a clean clone of commit 6965baf with an empty HOME
(1,465 s). Local runs on commits a800183 and b769571 had failed two fault
cases of the ADC change (`make adc-check-faults`), whose bad inputs missed
the reserve's gates and ended on an SRAM pin; the fixtures were corrected
(records 2.29) and later commits change documents only.

Open, each listed below (signoff/pending is empty):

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
- The clock trees still vary by up to 0.15 ns from one placement to the
  next, and the accumulator's tree, whose leaves lie along all ten banks,
  sets the latency that the others are padded to (clock plan 5). The
  routed early-sink step pads at most 24 sinks and stops the flow beyond
  that; it padded one in runs 121 and 127.
- The utilization margin is 0.13 points: the placement repair's spread
  from one placement to the next is about 2,500 um2 (0.12 points), so a
  change of netlist or floorplan settings can take the core over 56% again
  (records 2.29).

## Releases

A checkout holds no tags, so each release is named by its commit. Each is
rebuilt from its commit with `make signoff`, which builds the layout, the
views and the late changes, runs the own checks and judges every sign-off
configuration that the commit holds.

### Release 1.6

Commit 6965baf, which holds the recorded figures (runs/signoff.csv) and
which the release run built and judged. Later commits add documents and
the sign-off excerpts, and change no design, flow or sign-off file. Three
configurations: the base (layout run 128, signoff/danburite_rxb.toml),
release 1.2's change on it (run 129, signoff/danburite_rxb_eco.toml) and
the ADC change on that (run 130, signoff/danburite_rxb_adc.toml), which is
the hand-off. The recorded figures were written by `signoff run --record
--only bench,size,placement,slack,exceptions,constrained,power,routing` on
each configuration in a second copy of the repository, on run 121 and its
two changes (commit a800183). Run 127 differs from run 121 only in the
routed repair (five clock buffers moved and 17 buffers at SRAM inputs), and
the release run compared it with them within the 2% of the record check.

Two release runs before it failed the base's sign-off and were stopped
there (records 2.29). The first, on commit a800183 (run 122), read 150.57
ps of clock-pin slew at tt against 150 ps on `u_bank8.write_last`, with 29
checks passed (record 16 of 16 among them); commit b769571 moves the
routed repair's twins of far SRAM-root leaf drivers halfway to their
registers. The second, on b769571 (run 124), read 1.548 and 1.524 ns of
slew at ss against 1.5 ns on two SRAM address pins at the end of long
wires; commit 6965baf gives each SRAM input over the slew margin a buffer
halfway along its wire. The third run below reused the stages of the
second's checkout whose inputs had not changed (the content stamps), and
redid the routed repair and everything after it.

A clean checkout of commit 6965baf beside the specification's folder ran
`make signoff SIGNOFF_FLAGS='-j 8 --release'` (6,729 s, exit 0): it
rebuilt the layout, the views and both changes, ran every own check, and
judged all three configurations with the release bars.

| Item | Base (run 128) | Release 1.2's change (run 129) | ADC change, hand-off (run 130) |
|---|---|---|---|
| Verdict, `--release` | SIGNOFF PASS, 30 passed (record 16 of 16 among them) | SIGNOFF PASS, 32 passed (record 16 of 16 among them) | SIGNOFF PASS, 32 passed (record 16 of 16 among them) |
| Setup, ss (func, shift) | +0.182, +6.910 ns | +0.182, +6.911 ns | +0.183, +6.910 ns |
| Hold, ff (func, shift) | +0.097, +0.097 ns | +0.097, +0.097 ns | +0.097, +0.097 ns |
| DRC, LVS, antennas | 0, clean (295,991 instances), 0 | 0, clean (295,991 instances), 0 | 0, clean (295,991 instances), 0 |
| Static IR drop | 0.72% vccd1, 0.72% vssd1 | 0.72% vccd1, 0.72% vssd1 | 0.72% vccd1, 0.72% vssd1 |
| Power of the workload (goal 183.4 mW) | 175.35 mW | 175.35 mW | 175.39 mW |
| Clock-pin slew at tt | 132.9 ps | 132.9 ps | 132.9 ps |
| Frozen | n/a | ports, pins, pin order, outline, placement, clock tree: 0 changes | base layers, ports, pins, pin order, outline, clock tree: 0 changes |
| Cells added, removed, resized, moved | n/a | 0, 0, 0, 0 (goals 0) | 0, 0, 0, 0 (goals 0) |
| Nets rerouted | n/a | 311 | 56 |
| Bench without the change's RTL patch (fault entry) | n/a | fails, as it must | fails, as it must |
| Synthesized cells | 92,692 | 93,122 | 92,732 |
| Bench runs in Verilator | 14.5 s | 19.8 s | 17.0 s |

All three configurations passed the release bars, so release 1.6 is signed
off by the sign-off command, and the project's own checks pass on it too:
the floorplan check (core 55.87%, every region under 75%, the spare items
on the base and on the hand-off), the clock check (4.313 ns, 0.543 ns), the
flow audit, capture, chains, shift, reset and equivalence. Against release
1.5 it closes the core's utilization (57.3% listed before), the spare
reserve after the ADC change (183 cells under eight before) and the clock's
insertion margin (36 ps before, 187 ps now), keeps every target that
release 1.5 met, and leaves no pending row. Excerpts of the runs are in
runs/signoff_excerpts.txt.

Release 1.6 is judged against the die area goal of 4,760,000 um2 in the
locked limits that it holds. Releases 1.0 to 1.5 were judged against
4,700,000 um2, the goal that their commits hold; a sign-off of one of those
commits against today's locked limits fails its `lock` item, since the
limits file it holds differs from the lock, and its verdicts above are
those of its own limits.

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
now frozen at commit 7eb7ab5, and rtl/ has not changed since; release 1.6
keeps it and changes the layout alone (plan 19).

Two changes of function were made after release 1.0, each as a patch to a
copy of the frozen RTL and testbench, made on the routed database and
judged by a sign-off configuration of its own. Release 1.2's change makes
the STS key registers write-only (review G8, eco/). Release 1.4's ADC
change takes the ADC's samples in offset binary, as the ADC delivers them,
by inverting bit 5 of each of the 20 samples between the capture registers
and the FIFO (plan 14.4, adc/), so that everything
behind the FIFO sees two's complement as before.

Release 1.7 freezes the RTL again at commit d4ced8b: both changes are now
in rtl/ and tb/ (commit 84e719c, from their patches), with the mends of
four receive faults, each with its test (runs/records.rst 2.30,
doc/verification.rst): the ingress FIFO's pointer copy chosen by
`ADC_PHASE` again at every start and eleven edges from pin to bin at every
clock placement (plan 4.2; `phasestart`, `phase`, `make latency`), the first
path placed against the peak as a signed offset (plan 7.1; `firstpath` in
the `carrier` run), timing tracking from the middle of the accumulation
rounded to the nearest sample (plan 9.3; `peers` in the `drift` run), and
the inbound host FIFO kept through a core reset (plan 12; the host words
around `rst_core_n` in the `resets` run). `LANES` stays 32.
