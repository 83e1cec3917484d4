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

The picture shows the routed block of layout run 24: the bank array in the
middle, the PSDU buffer in the north-east corner and the keep-out in the
north-west corner.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | design plan and specification: algorithms, phases, bank map, size, floorplan, clock, power grid, scan |
| doc/interface.rst | ports, registers, host packets, report fields and status codes |
| doc/units.rst | unit boundaries inside the block |
| doc/clock_plan.rst | clock plan: gates, trunk arrivals and skew by region |
| doc/design_review.rst | review findings with their fix and the test or run that covers each |
| doc/verification.rst | testbench, cases, mutants and coverage |
| runs/runs.rst, runs/records.rst | table of layout runs and their records |
| tools/README.rst | the team's tools, their versions and the step that each runs |

## Build and test

The test command is

    make ci

which `.ci/run` calls on a clean checkout. It runs the sign-off bench,
mutants and coverage beside synthesis, the layout flow from floorplan to the
routed repair, the GDS merge, the early sign-off on the placed design, the
project's own floorplan, flow, clock, scan-chain, scan-shift and reset
checks, and the equivalence check of the final netlist against the RTL.
`make gds` builds the layout, `make views` the hand-off views (LEF, Liberty,
netlists, SPEF, integration SDCs), `make duty` the enable duties of the
workload, and `make signoff` rebuilds everything, makes the views, runs the
own checks and the whole sign-off command.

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

The block is not signed off. The layout figures below come from commit
d9c96bb (layout run 24 of runs/runs.rst, RTL of commit 8f8e809); no whole
sign-off has run on it, and `make signoff` has not been run. The last whole
sign-off (`signoff run signoff/danburite_rxb.toml --record`, figures in
runs/signoff.csv) ran on layout run 15 of the earlier RTL and outline
(3,020 x 2,120 um): SIGNOFF FAIL with 28 checks passed, among them DRC, LVS,
slack at all corners (setup +0.120 ns, hold +0.060 ns), crossings,
electrical, antennas, IR drop, power (220 mW), gate-level bench, rtl and
equivalence; it failed only the die area goal, which signoff/pending lists.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Synthesized cells | about 90,000 | 92,656 at `LANES` = 32 | synthesis, plan 13.1 |
| Setup, routed, both modes | 0 ns at ss | +0.030 ns (func), +2.034 ns (shift) | flow audit, run 24 |
| Hold, routed, both modes | 0 ns at ff | +0.104 ns (func), +0.103 ns (shift) | flow audit, run 24 |
| Router DRC | 0 | 0 | run 24 |
| clk_core insertion delay | 4.5 ns | 4.515 ns (ss), 1.883 ns (ff) | clock check, run 24 |
| clk_core skew | 0.6 ns | 0.585 ns (ss) | clock check, run 24 |
| Trunk arrival spread at the gates | 0.25 ns | 0.002 ns | clock check, run 24 |
| clk_core flops behind a regional gate | 90% | 93.1% (16,843 of 18,088) | clock check, run 24 |
| Die area | 4,700,000 um2 | 6,088,200 um2 (2,920 x 2,085 um, aspect 1.40) | plan 13.2 |
| Utilization, core and densest region | 56% | 35.7%, north band 44.8% | floorplan check, run 24 |
| Sample rate of the workload | 998.0 Msps | 998.4 Msps | sign-off bench |
| Twelve bench runs in Verilator | under 40 s | 32.8 s | sign-off bench |
| Mutants | 85%, control 70% | 29 of 30, control 18 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.4%, 96.7% | sign-off coverage |

## Closed and open

Closed: the regional gating (nine gates at one hub, 93.1% gated), the
write-back split by parity, the DC acquisition at each start and gain step,
the review findings R17 to R21 and G1 to G8 (doc/design_review.rst), the
bench time, two of the five surviving mutants, the hand-off views and the
`make signoff` target.

Open, each listed in signoff/pending:

- The die area goal: four floorplans at 4.7 mm2 (layout runs 16 to 19)
  overflowed the global route by 92,000 to 128,000 tracks, because the banks
  block all four signal layers; the outline is set by routing at 6.09 mm2,
  so utilization is 35.7% against 56% (runs/records.rst 2.11).
- clk_core insertion 4.515 ns against 4.5 ns.
- The flow audit reads the PSDU buffer, flush with the core corner, as
  outside the core; not yet explained.
- The shift-mode timing model at ss misses the views check by up to 60 ps.
- No whole sign-off on layout run 24; three mutants survive with reasons
  (doc/verification.rst), a case with a gain-dependent DC offset is not yet
  written (review G3), and the model counts gain windows from multiples of
  256 words where the RTL counts them from W0 (masked in the `agc` case).

## RTL freeze

The RTL was frozen at commit a15403b (`LANES` = 32) and changed since with
reasons: commit 23a6f66 split the correlator's write-back by parity (the
global-route overflow of layout runs 2 to 8 and the outline miss), and
commit 8f8e809 added the regional gating and the DC acquisition (the clock
check's 67.2% gated share of run 14 and review findings R17, R18, R20 and
G3). The RTL is now frozen at commit 8f8e809.
