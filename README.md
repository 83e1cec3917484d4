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

The picture shows the routed block: the bank array in the middle, the PSDU
buffer in the north-east corner and the keep-out in the north-west corner.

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

which `.ci/run` calls on a clean checkout. It runs the sign-off bench and
mutants, coverage, synthesis, the layout flow from floorplan to the routed
repair, the GDS merge, the early sign-off on the placed design, the
project's own floorplan, flow, clock, scan-chain, scan-shift and reset
checks, and the equivalence check of the final netlist against the RTL.
`make gds` alone builds the layout; `make bench` runs the testbench under
sign-off.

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
redone when the content of its inputs changes. On this machine `make ci`
took 38 minutes from a clean checkout.

## Status

The figures below come from commit 54aba33: layout run 14 of
runs/runs.rst and the whole sign-off run of 2026-12-23 on it
(`signoff run signoff/danburite_rxb.toml --record`), whose figures stand
in runs/signoff.csv. Excerpts of its report are in runs/signoff_excerpts.txt.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Synthesized cells, `LANES` nearest 90,000 | about 90,000 | 89,966 at `LANES` = 32 | synthesis, plan 13.1 |
| Setup, routed, functional mode | 0 ns at ss 100 C | +0.049 ns | flow report, run 14 |
| Hold, routed, both modes | 0 ns at ff | +0.068 ns | flow report, run 14 |
| Setup, placed, both modes | -0.50 ns | -0.226 ns (func), +7.789 ns (shift) | flow report, run 14 |
| Global route overflow in the array channels (R6) | none | 111 tracks over the derated capacity, no gcell edge short of tracks | run 14 |
| Router DRC | 0 | 0 | run 14 |
| Region utilization (R10) | 56% each | 40.1% at most (north band) | plan 13.3 |
| Outline from the densest region at 56% | 56% | 40.1%: the outline is set by routing | plan 13.2 |
| clk_core insertion delay | 4.5 ns | 4.887 ns (ss), 1.978 ns (ff) | clock check, run 14 |
| clk_core skew | 0.6 ns | 0.475 ns (ss) | clock check, run 14 |
| Trunk arrival spread at the gates | 0.25 ns | 0.002 ns | clock check, run 14 |
| clk_core flops behind a regional gate | 90% | 67.2% | clock check, run 14 |
| Sample rate of the workload | 998.0 Msps | 998.4 Msps | sign-off bench |
| Coverage, lines and branches | 90% | 98.4% of lines, 96.7% of branches | sign-off coverage |
| Twelve bench runs in Verilator | under 40 s | 65 s on a loaded machine, not yet timed on a quiet one | sign-off bench |
| Static IR drop | 3% | 2.13% (38.4 mV), 220 mW in the workload | sign-off ir |
| Sign-off verdict | SIGNOFF PASS | FAIL on run 14: 27 checks passed, crossings and electrical failed (both mended since, see below) | whole sign-off |

## Closed and open

Closed, each with the run or test named above:

- The full-size RTL, the reference model, the testbench (twelve runs) and
  the mutants check, all in CI.
- Floorplan, placement, the planned clock trunk and gate hub, global and
  detailed routing, the routed repair stage, the GDS merge and the routed
  picture, with timing met in both modes at both corners.
- The project's own checks: floorplan, flow pass rules, clock, scan-chain
  trace and shift simulation through all sixteen chains, four-state reset
  check on RTL and routed netlist, and the equivalence of the routed netlist
  to the RTL. Each was seen to fail once on a bad input (runs/records.rst,
  section 3).

Open, each listed in signoff/pending:

- The clk_core insertion delay is 4.887 ns against 4.5 ns. It trades against
  the sign-off's 150 ps clock-pin slew (records 2.8).
- 67.2% of the clk_core flops lie behind a regional gate against 90%. The
  units that the plan leaves ungated hold too many flops for the goal (plan
  14), so the plan has to change for this to close.
- The outline is set by routing, and the densest region is at 40.1%, far
  under the 56% from which the outline was to be derived (plan 13.2).
- The array channels still hold 111 tracks over the derated capacity of the
  global router, though none is short of tracks and the detailed route is
  clean.
- The bench's run time under 40 s is not shown on a quiet machine.
- Five mutants survive with their better tests not yet written, and some
  coverage gaps need new cases (doc/verification.rst).

The whole sign-off of run 14 ended in SIGNOFF FAIL with 27 checks passed.
Its two failing checks were mended after it: a crossing of the core reset
into the capture side's synchronizer was not listed (configuration,
rechecked on the same layout with `--only crossings`), and six pins of the
test-mode net were over the slew limit (mended in layout run 15, commit
e5d86e7). On run 15, `signoff run signoff/danburite_rxb.toml --only
structure,crossings,electrical,slack,clocks,routing,antenna,placement,drc,lvs,equiv`
passed structure, placement, crossings, antennas, equivalence, electrical,
slack, clocks, routing and LVS; its DRC had not finished when this was
written. No whole sign-off has run on run 15 yet, so the block is not
signed off.

## RTL freeze

The RTL is frozen at commit a15403b, which set `LANES` to 32. From there an
RTL change needs a reason from a report, a review or a failing test; the
gated share above is such a report, and waits for a decision on the plan.
The outline that the runs derive is 3,020 x 2,120 um (6.40 mm2), in
doc/plan.rst section 13.2.
