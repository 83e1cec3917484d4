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
143, release 1.7: the ten banks and the PSDU buffer on the die's edges, the
logic in one region between them, and the keep-out in the north-west
corner. The second picture (`make picture-spares`) marks the 101 spare
groups and the 4 reserve groups in red on the same placement; the reserve
stands in the ingress corner, round the ADC capture registers.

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

Release 1.7 is the newest: the RTL frozen again at commit d4ced8b with
release 1.2's write-only STS key, the ADC change and the mends of four
receive faults (section RTL freeze below), and a new layout on release
1.6's outline and floorplan (layout run 143, runs/records.rst 2.30, plan
20). It holds the SRAM inputs to 0.5 ns of transition, builds the SRAM side
of the clock of placed buffers, and has one sign-off configuration
(signoff/danburite_rxb.toml), whose routed database is the hand-off
(build/flow). Its figures come from `make signoff SIGNOFF_FLAGS='-j 8
--release'` in a clean checkout of commit a8cd462 beside the
specification's folder (2,832 s, exit 0), on the build folder
of the working copy, whose stages it found up to date by their content
stamps. Releases 1.0 to 1.6 are described below with the commits that
rebuild them.

The targets and what release 1.7 measures against them are listed below.

| Target | Bound | Measured, release 1.7 | Release 1.6 | Source |
|---|---|---|---|---|
| Synthesized cells | about 90,000 | 92,960 standard cells at `LANES` = 32 | 92,692 | sign-off `synth_cells`, plan 13.1 |
| Setup, all modes and corners | 0 ns | +0.105 (func, ss), +4.707 (shift, ss) ns | +0.182 (func, ss), +6.910 (shift, ss) ns | sign-off `slack` |
| Hold, all modes and corners | 0 ns | +0.048 (func, ff), +0.048 (shift, ff) ns | +0.097 (func, ff), +0.097 (shift, ff) ns | sign-off `slack` |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean (297,423 instances), 0 antenna nets | clean | sign-off |
| Static IR drop | 3% a rail | 0.73% vccd1, 0.72% vssd1 (estimate) | 0.72%, 0.72% | sign-off `ir` |
| Power of the workload | 183.4 mW (goal of release 1.5) | 176.42 mW (3.8% below the goal) | 175.35 mW | sign-off `power`, `goals` |
| Die area | 4,760,000 um2 | 4,759,882 um2 (2,610.3 x 1,823.5 um, aspect 1.43) | 4,759,882 um2 | sign-off `goals`, plan 19.1 |
| clk_core insertion delay | 4.5 ns | 4.433 ns (ss, 5% derate), 1.853 ns (ff) | 4.313, 1.780 ns | clock check on the routed database, run 143 |
| clk_core skew | 0.6 ns | 0.566 ns (ss), 0.318 ns (ff) | 0.543, 0.249 ns | clock check, run 143 |
| Trunk arrival spread at the gates | 0.25 ns | 0.002 ns | 0.001 ns | clock check, run 143 |
| clk_core flops behind a regional gate | 90% | 92.9% (16,730 of 18,003; spare registers counted apart) | 93.0% | clock check, run 143 |
| Clock-pin slew at tt | 150 ps | 135.8 ps | 132.9 ps | sign-off `clocks` |
| Port skew, shift mode | 1.2 ns | met at ss, tt and ff | met | sign-off `clocks` |
| Pin-to-bin latency | 11 cycles (110.176 ns) | eleven `clk_core` edges at every clock placement, 100.409 to 109.876 ns at the six measured | twelve edges, up to 110.425 ns (at 0.249 ns with `ADC_PHASE` 1) | `make latency`, plan 4.2 |
| SRAM input transition | 0.5 ns, the macro Liberty's default | 0.561 ns at ss (7 of 582 over, listed), 0.370 ns at tt, 0.270 ns at ff | up to 1.5 ns allowed | flow check, run 143 |
| Utilization of the core | 56% | 55.81% (1,192,296 um2 over 2,136,328 um2) | 55.87% | floorplan check, run 143 |
| Utilization by region | plan bound 75% | ingress corner 65.5%, south band 55.0%, north band 53.7%, east strip 57.4% | 65.9, 55.3, 54.0, 56.4% | floorplan check, run 143 |
| Input pin nets | flow audit, 100 um | every input within 100 um | every input within 100 um | flow audit, run 143 |
| Spare groups | plan 14 and 19.4: every cell within 110 um, 8 free inverting gates within 150 um | 101 groups and 4 reserve groups; farthest cell 105.4 um; at least 8 everywhere (872 free inverting gates) | 95 and 16 | floorplan check, run 143 |
| Capture timing (own check) | 0 ns | setup +4.712 ns (ss), hold +0.041 ns (ff) | +3.556, +0.056 ns | `make check-capture`, run 143 |
| Sample rate of the workload | 998.0 Msps | 998.4 Msps | 998.4 | sign-off bench |
| Twelve bench runs in Verilator | under 40 s | 31.1 s | 14.5 s | sign-off bench, doc/verification.rst |
| Mutants | 85%, control 70% | 28 of 30, control 18 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 98.5%, 97.1% | 98.4%, 96.8% | sign-off `coverage` |

## Closed and open

Closed in release 1.7 (issue of release 1.7, runs/records.rst 2.30):

- A start that loads `ADC_PHASE` takes the ingress FIFO's decision again:
  the read follows the pointer copy that the working value selects, and a
  change of copy is no lost word (plan 4.2). Test: `phasestart` (failed on
  release 1.6 with report 0x8106001A), with `phase` and `make latency`.
- A first path before tap 0 of the peak's symbol is placed by the signed
  offset k_pk - i in the time and the STS lags, word 4 keeping the tap
  modulo 1,016 (plan 6, 7.1, 7.3). Test: `firstpath` in the `carrier` run
  (failed on release 1.6: time 1,016 samples late, and status 0x03 with the
  STS).
- Timing tracking starts from the drift since the middle of the
  accumulation and rounds the offset to the nearest sample (plan 9.3).
  Test: `peers` in the `drift` run, peers at +-20 and +-40 ppm with the
  sample clock drifting (failed on release 1.6 with status 0x02).
- A core reset no longer clears the inbound host FIFO, so every word that
  `host_in_ready` takes is acted on after the reset, and the tail of a
  packet the parser had begun is dropped (plan 2 and 12, interface 2 and
  7). Test: the host words around each `rst_core_n` fall in the `resets`
  run (failed on release 1.6: reads taken after the fall never answered).
- Pin-to-bin latency: eleven `clk_core` edges at every clock placement,
  at most 110.176 ns (release 1.6: twelve edges and up to 11.5 periods with
  `ADC_PHASE` 1). Test: `make latency` (failed on release 1.6: 110.425 ns).
- SRAM inputs held to 0.5 ns (the macro Liberty's default maximum
  transition) in the layout's Liberty copies, the routed repair and the
  waiver's reason, and reported at three corners by the flow check; met at
  tt and ff, and at ss but for seven inputs (below).

`.ci/run` passed on a clean clone of commit 0cebdb2, which holds a8cd462 and adds documents, with an empty HOME (1,381 s).

Open, each listed below (signoff/pending holds one row, `flow/sram_inputs_slow`):

- Seven of the 582 SRAM inputs read 0.502 to 0.561 ns at ss against 0.5 ns:
  write data pins on the die-edge side of banks 5, 6, 7 and 9, whose wires
  run round the macro from a buffer in the channel beside its end. At tt
  the worst reads 0.370 ns and at ff 0.270 ns. The sign-off holds these
  pins to the constraints' 1.5 ns, since its waiver list takes no bound of
  its own, so the flow check stands in.
- The clock's insertion margin is 0.067 ns at ss (4.433 ns against 4.5 ns),
  under the aim of 0.1 ns that release 1.6 met (0.187 ns); the trees still
  vary by up to 0.15 ns from one placement to the next.
- Four mutants survive, each shown or proved unobservable at the ports
  (doc/verification.rst section 3). Sign-off times no capture mode; the
  own capture check stands in. With the STS key write-only, a fault in a
  key register shows only through an STS reception (doc/verification.rst
  1.14).
- Weaknesses that probes and reviews found: the bench notices a wrong idle
  level at the ADC pins only in its `agc` test, and a wrong level during
  reset in none; which F each drift add takes is told apart by no case;
  `peers` has no multipath and no carrier tracking; `firstpath` has no
  noise tap over the threshold ahead of a peak near tap 0; the phase
  decision's margin, the distance from the `clk_core` edge before the
  pointer copy changes, falls towards zero where the `clk_adc` edge nears
  the middle between two `clk_core` edges with `ADC_PHASE` 1, as it did in
  release 1.6, and where it nears a `clk_core` edge with `ADC_PHASE` 0
  (design plan section 4.2; integration datasheet section 5 gives the
  setting with the larger margin). The clock check takes the
  nearest gated register by cell centre, and an exact tie in distance is
  broken in no set order.
- The power by phase of a reception in the integration datasheet is an
  estimate from the workload's average and the enables' duties. An SRAM
  port gate's enable has about 0.8 ns less than the path to its `csb` pin
  (review P3); it is timed, and met, as the gate's setup check. A reset
  asserted inside a port gate's setup window can cut one SRAM clock pulse
  short (review P7).
- The placement repair's area moves by up to 11,000 um2 (0.5 points) from
  one set of flow settings to the next for the same netlist (records
  2.30), so the utilization margin of 0.19 points can be lost by a change
  of settings.

## Releases

A checkout holds no tags, so each release is named by its commit. Each is
rebuilt from its commit with `make signoff`, which builds the layout and
the views, runs the own checks and judges every sign-off configuration that
the commit holds (up to release 1.6 the base and the two late changes on
it, from release 1.7 the base alone).

### Release 1.7

Commit a8cd462, which holds the recorded figures (runs/signoff.csv) and
which the release run built and judged. Later commits add documents only.
One configuration, signoff/danburite_rxb.toml, on layout run 143. The
recorded figures were written by `signoff run --record --only
bench,size,placement,slack,exceptions,constrained,power,routing` on run 143
in the working copy, and the release run compared them within the 2% of
the record check. The scripts, patches, fault cases and sign-off
configurations of release 1.2's change and of the ADC change (eco/,
eco.mk, adc/, adc.mk, flow/eco_change.tcl, flow/eco_adc.tcl,
tests/adc_faults/, signoff/danburite_rxb_eco.toml and _adc.toml) stay in
the tree outside the build and CI; they run at commit 6965baf.

A clean checkout of commit a8cd462 beside the specification's folder, its
build folder a copy of the working copy's, ran `make signoff
SIGNOFF_FLAGS='-j 8 --release'` (2,832 s, exit 0). The content stamps found
synthesis and every layout stage up to date; it merged the GDS again, made
the views, ran every own check and judged the configuration with the
release bars. Its figures are listed below.

| Item | Release 1.7 (run 143) |
|---|---|
| Verdict, `--release` | SIGNOFF PASS, 30 passed (record 16 of 16 among them) |
| Setup, ss / tt / ff (func) | +0.105, +3.057, +3.568 ns |
| Setup, ss / tt / ff (shift) | +4.707, +11.568, +14.426 ns |
| Hold, ff / tt / ss (func) | +0.048, +0.147, +0.387 ns |
| Hold, ff / tt / ss (shift) | +0.048, +0.147, +0.424 ns |
| DRC, LVS, antennas | 0, clean (297,423 instances), 0 |
| Static IR drop | 0.73% vccd1, 0.72% vssd1 |
| Power of the workload (goal 183.4 mW) | 176.42 mW |
| Clock-pin slew at tt | 135.8 ps |
| Synthesized cells | 92,960 |
| Bench runs in Verilator | 31.1 s |
| Mutants | 28 of 30, control 18 of 20 |
| Coverage, lines and branches | 98.5%, 97.1% |

The own checks passed on it: floorplan (55.81%, every region under 75%,
spare items), flow (one listed row, the SRAM inputs at ss), capture, clock
(4.433 ns, 0.566 ns), chains, shift, reset (RTL and netlist), equivalence
and all four timing views. Release 1.7 is signed off by the sign-off
command; against release 1.6 it closes issue items 1 to 5, holds the SRAM
inputs to 0.5 ns but for seven at ss (listed), keeps every target that
release 1.6 met, and leaves the clock's insertion margin at 0.067 ns
against the aim of 0.1 ns. Excerpts of the run are in
runs/signoff_excerpts.txt.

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
