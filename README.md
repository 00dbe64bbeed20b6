# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock. The block is flat, so the
sign-off command's own timing is the flat timing.

![Routed design, placement density](runs/route-early-lift.png)

The design is **not signed off**. `make signoff` from a clean checkout of
e540ea8 with an empty build folder (run release-clean, `runs/release-clean.rst`)
built it from synthesis to GDS, ECO round and views included, and gave
SIGNOFF OPEN: 26 checks passed, and the one check that fails, the
mutant bar (25 of 30 caught, 26 needed), stands in `signoff/pending`. Every
project script passed. A second miss of the project's own is also listed
there: a bench run outside sign-off's twelve, `tracker_two_writes`, fails
on the frozen RTL (see Status).

## Targets and results

Figures come from the clean run release-clean (`make signoff` from a clean
checkout of e540ea8), whose layout is the same as that of
route-early-lift, the run that closed the design. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | met in func and shift at SS, TT and FF: +64.7 ps at SS (func) | signoff run, release-clean |
| Hold | no negative slack | met in both modes: +10.9 ps at SS, +9.9 at TT, +6.3 at FF (73 hold buffers added by the ECO round) | signoff run, release-clean |
| Core clock insertion | at most 350 ps | 339.6 ps at SS, 254.7 at TT, 218.6 at FF (extracted, nominal) | make targets, release-clean |
| Core clock skew | at most 80 ps | 72.4 ps at SS, 52.6 at TT, 56.0 at FF (all 7,465 register clock pins) | make targets, release-clean |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 57.2 ps, 0 of 7,867 flops over | signoff run, release-clean |
| Cells | about 50,000 (estimate), ceiling 100,000 | 47,428 after synthesis and 44,699 logic cells in sign-off's count, 53,653 with taps, clock and hold buffers | signoff run and make targets, release-clean |
| SLVT share | at most 28% of cells | 0% | make targets, release-clean |
| Clock-gated flops | at least 92% | 99.3% (7,815 of 7,867) | make targets, release-clean |
| Utilization | 54% (52.4% to 54.7% with the tolerance derived in the specification) | 52.96% (cells, taps and macros over the core, without fill) | make targets, release-clean |
| Outline | about 1.4 to 1, fixed at RTL freeze (die area at most 32,265 µm²) | die 210.384 by 153.360 µm (32,264 µm², 1.372 to 1), core 206.064 by 149.040 µm, set in the flow | make targets, release-clean |
| Routing | clean, M1 to M7 for signals | no router marker, no antenna violation; sign-off routing, DRC and LVS pass | release-clean, signoff run |
| Static IR drop | at most 3% per rail | 1.19% (static, full-load workload, SRAMs at their stated power, fed over the M9 pins) | signoff run, release-clean |
| Idle power | at most 15% of full load | 14.1% (221.3 µW against 1,570.5 µW, TT, extracted) | make power on the release-clean database |
| Partial-load power | at most 60% of full load | 54.1% (849.5 µW) | make power on the release-clean database |
| Power with SRAMs | (reported) | sign-off's 25.79 mW for the workload counts 22.08 mW of SRAMs and averages the whole workload run; `doc/power.rst` sets its parts beside the report's own | signoff run, release-clean |
| Throughput | 2 pixels a cycle | `pixels_per_cycle` 2.0 | bench workload |
| Band update | at most 2,500 cycles | `band_update_cycles` 241 | bench workload |
| Override latency | at most 4 cycles | `override_cycles` 4 | bench |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | signoff run |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (one short), 18 of 20 | signoff run |
| RTL against layout | every register proved (sign-off's rtl check) | 7,869 of 7,869 registers' next states equal | signoff run, release-clean |
| Scan | 16 chains, shift through each | 16 chains of 408 to 497 flops, every bit as expected | make scan-shift, release-clean |
| Reset | no control output unknown after reset | none, on the synthesized netlist and the RTL in Icarus | make xcheck |

## Status

The RTL is frozen (last changed at 79a63c6), and the outline with it. The
floorplan stage sets the die and core to the frozen figures, the floorplan
and scan check in CI fails a placed design whose outline differs, and the
limits hold the die area as a goal.

Closed: the specification (`doc/`), the reference model, the RTL of every
unit, the self-checking testbench with its twelve runs and three figures,
coverage, the constraints by mode, synthesis, floorplan, power grid, scan
insertion, placement, the clock tree within its insertion and skew targets
and the clock-pin slew bar, global and detailed routing with no marker,
fill and GDS, the ECO round, setup and hold at every corner, DRC and LVS,
IR drop, the RTL comparison, the idle and partial-load power ratios, and
the project's scripts for the clock, cell, outline, scan, reset and power
targets, each seen to fail on a bad input.

Open, each in `signoff/pending` with its figures:

- The all-modules mutant draw catches 25 of 30 (26 needed). None of the
  five survivors shows at the ports for a legal stream. Built by hand into
  copies of the RTL (`make mutant-traces`), each gives m_mv and ring
  outputs equal to the design's at every clock edge of all twelve bench
  runs, survivor 7 with test_mode high (runs/mutant-port-traces.rst). The
  bench then gained scenes aimed at survivors 5, 18 and 29 (a search cut
  part-way in slot 3, two frame ends waiting for one measurement, a freed
  slot taken again), which reach the conditions of 18 and 29 but still
  leave every port trace equal (runs/mutant-stimulus.rst). Sign-off's
  proofs of all five ended undecided.
- `tracker_two_writes` (`make -f tb/tb.mk bench-misses`) fails on the
  design. When a locked band at the last row is not found in one frame but
  is measured in agreement, and the next frame is cut in row 0, the two
  table writes come two cycles apart and band_tracker counts the first
  frame with the second's flags, so the slot reads an agreeing run where
  the interface gives a miss. The fix is an RTL change after the freeze,
  for which this failing run is the reason. The run is kept out of
  sign-off's twelve so that the bench, coverage and mutant checks still
  judge the rest.

Margins of the final layout: the clock-pin slew passes with 2.8 ps to
spare on a leaf of the SAD lanes' tree, hold with 6.3 ps at FF on a ring
input, and the insertion delay with 10.4 ps at SS. A trial that split the
lanes' wire-bound clock leaves (cts-slew-split) routed with 55.8 ps of
clock slew but 77.5 ps of skew and 12.8 ps less setup slack, and was not
kept. Hold missed by 13.1 ps at SS before the ECO round, which closed it
with 73 hold buffers; its detailed route works over the whole die and
takes about an hour.

Sign-off runs the bench from seeds 1 to 3 only. A soak of the twelve runs
from seeds 1 to 400 (runs/bench-seed-soak.rst) found two faults of the
bench, both fixed, and all 4,800 runs then passed. The twelve runs take
about 28 s under `signoff`. CI took 15 minutes 5 s in a dry run of
35b1958 (a clean clone with an empty HOME) while the power report was
being rebuilt beside it, and 29 minutes in one of e540ea8 while two full
runs shared the machine, against its 20-minute aim.

## Release 1.0

Release 1.0 is the layout of release-clean. It is not signed off, for the
mutant bar above, and `signoff run --release` on its database fails for
that reason alone (27 checks passed, mutants failed, runs/release-check.rst). After `make signoff`, the
hand-off files are built or found as follows.

| Item | Where | Built by |
|---|---|---|
| GDS | `build/flow/final/band_detector.gds` | `make signoff` (or `make eco`) |
| LEF abstract | `build/flow/views/band_detector.lef` | `make views` |
| Netlist | `build/flow/views/band_detector.v` | `make views` |
| Liberty, SS and FF | `build/flow/views/band_detector_ss.lib`, `_ff.lib` | `make views` |
| SPEF, SS and FF | `build/flow/views/band_detector_ss.spef`, `_ff.spef` | `make views` |
| Constraints by mode | `constraints/func.sdc`, `constraints/shift.sdc`, and as written by the tool in `build/flow/views/band_detector_func.sdc`, `_shift.sdc` | `make views` |
| Power report | `doc/power.rst` | `make power POWER_DB=build/flow/final/band_detector.odb`, then `make power-doc POWER_DB=build/flow/final/band_detector.odb POWER_RUN=release-clean` |
| Integration notes | `doc/integration.rst` | written from the final database |

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off
and which the project needs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `make test` |
| `make test` | lock, design, bench, coverage and mutants under `signoff`, beside the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make -f tb/tb.mk bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make cts route finish eco views` | clock tree, routing, fill and GDS, the ECO round, and the hand-off views (netlist, LEF, Liberty and SPEF at SS and FF, SDC by mode) |
| `make signoff` | all of the above, then `signoff run` in full with `--record`, then the project's scripts on the final database |
| `make targets` | core_clk insertion delay and skew at SS, TT and FF, SLVT share, gated flops, utilization and outline |
| `make power` | the idle, partial-load and full-load power figures (`POWER_DB=` for a laid-out database) |
| `make power-doc POWER_RUN=NAME` | writes `doc/power.rst` from the last power run and sign-off's report of the same database |
| `make -f tb/tb.mk bench-misses` | the bench runs that fail on the design and are listed in `signoff/pending` |
| `make scan-shift`, `make xcheck` | a shift through all 16 scan chains, and the four-state reset check in Icarus |
| `make -f tb/tb.mk bench-soak SOAK_SEEDS=N` | the twelve runs from seeds 1 to N (100 by default), several at a time |
| `make mutant-traces` | the mutant survivors built by hand, with their port values compared with the design's at every clock edge of the twelve runs |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.
