# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock. The block is flat, so the
sign-off command's own timing is the flat timing.

![Release 1.1, placement density](runs/eco1-clean2.png)

This is **release 1.1**: release 1.0's layout with one functional ECO. In
release 1.0, two table writes two cycles apart made band_tracker count a
frame with the next frame's flags, so a slot could read an agreeing run
where the interface gives a miss (bench run `tracker_two_writes`). Release
1.1 holds band_finder's table write while the tracker's count of the
previous write is pending. The change is a patch to a copy of the frozen
RTL (`eco/rtl.patch`) and an ECO stage on a copy of release 1.0's final
database (`eco/eco1.tcl`): two gates for the hold and a hold buffer on each
of the nine ring inputs, placed in filler sites under no wire, with only the
24 nets whose pins changed routed again. The ring inputs now meet hold at FF
without the BUFx4 driver of the constraints, and the Liberty view no longer
counts the output load twice.

Release 1.1 is **signed off**: `signoff run --release` on its
configuration `band_detector_eco1` ends SIGNOFF PASS with 30 checks passed
and none open (runs/eco1-release-check.rst), on the final database with
sha256 bc9ff1c6a66c, which the clean run eco1-clean2 rebuilt from an empty
build folder. The first committed ECO stage had two corner-spacing
violations on M3 between wires that it routed and wires of release 1.0;
the committed stage (trial 9 of runs/eco1-route.rst) has none. Release 1.1
keeps one listed miss of its own bench, `tracker_three_ends`, a second
band_finder fault that release 1.0 has too and that is not one of
sign-off's twelve runs (see Release 1.1).

## Targets and results

Release 1.1's figures come from the clean run eco1-clean2
(runs/eco1-clean2.rst): one `make signoff` from a clean clone of 6b96a09
with an empty build folder, which rebuilt release 1.0 with its checksum
(f94662833c26) and built release 1.1's final database with sha256
bc9ff1c6a66c, the same as trial 9 of the committed stage. Release 1.0's
figures are those of run release-clean, which eco1-clean2 reproduced.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | met in func and shift at SS, TT and FF: +64.9 ps at SS (func) | +64.7 ps |
| Hold | no negative slack | met in both modes: +10.9 ps at SS, +9.9 at TT, +9.3 at FF | +10.9, +9.9, +6.3 ps |
| Ring-input hold, ideal driver | (finding of release 1.0) | +18.7 ps at FF in func, +32.5 ps in shift (`make eco1-ring-hold`) | -0.2 ps |
| Liberty against the block | (finding of release 1.0) | within 0.13 ps on clock-to-output and 2.3 ps on transition at SS and FF (`make eco1-liberty-compare`) | up to 31.25 ps over (m_mv, SS) |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 57.2 ps, 0 of 7,867 flops over | 57.207 ps |
| Core clock insertion and skew | at most 350 ps and 80 ps | 339.6 ps and 72.4 ps at SS, 254.7 and 52.6 at TT, 218.6 and 56.0 at FF (`make targets`, no clock net changed) | same |
| Cells | about 50,000 (estimate), ceiling 100,000 | 53,672 instances in the netlist view; sign-off counts 44,848 logic cells in the patched copy's synthesis | 53,661; 44,699 |
| ECO size | goals from a trial of the stage | 11 cells added, none removed, resized or moved, 24 nets routed (frozen check) | |
| Utilization, outline | 54% (52.4% to 54.7%), die at most 32,265 µm² | 52.96%, die 210.384 by 153.360 µm, unchanged (frozen check) | same |
| Routing | clean, M1 to M7 for signals | clean: router 0 markers, sign-off routing and DRC 0 violations | clean |
| Static IR drop | at most 3% per rail | 1.19% | 1.19% |
| Idle and partial-load power | at most 15% and 60% of full load | 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5 µW, `doc/power.rst`) | same |
| Scan, reset | 16 chains shift; no control output unknown after reset | 16 chains of 408 to 497 flops, every bit as expected; none unknown | same |
| Throughput, band update, override | 2 pixels a cycle, at most 2,500 and 4 cycles | 2.0, 241 and 4 (bench workload) | same |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | same |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 25 of 30 |

## Release 1.1

`make signoff` builds release 1.0 from synthesis, runs its sign-off, builds
release 1.1 on a copy of its final database and runs that sign-off, with
the project's scripts on both final databases. Release 1.1's files are built
under `build/eco1`:

| Item | Where | Built by |
|---|---|---|
| Patched RTL and bench | `build/eco1/src` (`eco/rtl.patch`, `eco/bench.patch` on a copy of the sources) | `make eco1-src` |
| Netlist of the patched RTL, for equivalence | `build/eco1/flow/synth/band_detector.v` | `make eco1-synth` |
| Final database, DEF and GDS | `build/eco1/flow/final/` | `make eco1-final` (`eco/eco1.tcl`, then the flow's finish script) |
| LEF, netlist, SPEF and SDC views | `build/eco1/flow/views/` | `make eco1-views` (`flow/views.tcl`) |
| Liberty, SS and FF | `build/eco1/flow/views/band_detector_ss.lib`, `_ff.lib` | `make eco1-views` (`eco/liberty.tcl`) |
| What the ECO changed | `build/eco1/flow/reports/eco1.rpt`, `moved.rpt` | `make eco1-final`, `make eco1-moved` |
| Ring-input hold and Liberty checks | `build/eco1/ring_hold`, `build/eco1/liberty_compare` | `make eco1-ring-hold`, `make eco1-liberty-compare` |
| Sign-off | `build/signoff/eco1` | `make signoff` (configuration `signoff/band_detector_eco1.toml`) |
| Power report | `doc/power.rst` | `make -C build/eco1/src power POWER_DB=build/flow/final/band_detector.odb`, then `make eco1-power-doc POWER_RUN=NAME` on its results |
| Integration notes | `doc/integration.rst`, section Release 1.1 | written from the final database |

Closed in release 1.1: the two-write fault (bench cases at every gap that
the stream allows, with and without a search running, with an early tuser
and a length change, 13 runs soaked from 400 seeds, runs/eco1-bench.rst),
the mutant draw on the patched RTL (26 of 30, with a scene that catches
survivor 5), the ring-input hold with an ideal driver at FF, and the
Liberty's output load (runs/eco1-findings.rst), and the ECO's routing,
whose sign-off routing and DRC checks are clean (runs/eco1-route.rst). The
frozen check holds ports, pins, pin order, outline, placement and clock
tree to release 1.0's. Sign-off of band_detector_eco1 ends SIGNOFF PASS in
the clean run eco1-clean2 (28 checks passed) and in release mode (30).

Open in release 1.1, in `signoff/pending`:

- `tracker_three_ends`: band_finder keeps one waiting frame end, so a third
  frame end that comes before the table write overwrites the
  detector-off flags of the second, and a slot is not freed. It fails on
  both releases' RTL and needs a further ECO. It is a listed miss of the
  bench, not one of sign-off's twelve runs.

The margins of release 1.0 were kept: the clock-pin slew is back at 57.2 ps
since the ring hold buffers moved beside the last buffer of each ring input
(trial 9 of runs/eco1-route.rst), and setup, hold, insertion and skew were
kept or grew. The two corner-spacing violations of the first committed
stage are gone: the stage caps the two held M3 line ends where they lay,
and sign-off's routing and DRC checks are clean.

Release 1.0 is still built by `make` exactly as before: `rtl/`, the flow's
stages, `make eco`, `flow/views.tcl` and `signoff/band_detector.toml` are
unchanged, and release 1.0's final database keeps its sha256
(f94662833c26) after `make signoff` has built both releases.

## Release 1.0

Release 1.0 is the layout of the clean run release-clean
(runs/release-clean.rst), at the RTL freeze. It is not signed off: its
mutant draw catches 25 of 30 (26 needed), `signoff run --release` on its
database fails for that reason alone (27 checks passed,
runs/release-check.rst), and its own bench run `tracker_two_writes`
(`make -f tb/tb.mk bench-misses`) fails on the fault that release 1.1
fixes. Both stand in `signoff/pending`. Its hand-off files are built as
follows.

| Item | Where | Built by |
|---|---|---|
| GDS | `build/flow/final/band_detector.gds` | `make signoff` (or `make eco`) |
| LEF abstract | `build/flow/views/band_detector.lef` | `make views` |
| Netlist | `build/flow/views/band_detector.v` | `make views` |
| Liberty, SS and FF | `build/flow/views/band_detector_ss.lib`, `_ff.lib` | `make views` |
| SPEF, SS and FF | `build/flow/views/band_detector_ss.spef`, `_ff.spef` | `make views` |
| Constraints by mode | `constraints/func.sdc`, `constraints/shift.sdc`, and as written by the tool in `build/flow/views/band_detector_func.sdc`, `_shift.sdc` | `make views` |
| Power figures | `build/power/final` (`doc/power.rst` now gives release 1.1's) | `make power POWER_DB=build/flow/final/band_detector.odb` |
| Integration notes | `doc/integration.rst` | written from the final database |


## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off
and which the project needs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `make test` |
| `make test` | lock, design, bench, coverage and mutants under `signoff`, the same checks but coverage and mutants for band_detector_eco1, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make -f tb/tb.mk bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make cts route finish eco views` | clock tree, routing, fill and GDS, the ECO round, and the hand-off views (netlist, LEF, Liberty and SPEF at SS and FF, SDC by mode) |
| `make signoff` | all of the above, release 1.1's ECO, `signoff run` in full with `--record` on both releases, and the project's scripts on both final databases |
| `make targets` | core_clk insertion delay and skew at SS, TT and FF, SLVT share, gated flops, utilization and outline |
| `make power` | the idle, partial-load and full-load power figures (`POWER_DB=` for a laid-out database) |
| `make power-doc POWER_RUN=NAME` | writes `doc/power.rst` from the last power run and sign-off's report of the same database |
| `make -f tb/tb.mk bench-misses` | the bench runs that fail on the design and are listed in `signoff/pending` |
| `make scan-shift`, `make xcheck` | a shift through all 16 scan chains, and the four-state reset check in Icarus |
| `make -f tb/tb.mk bench-soak SOAK_SEEDS=N` | the twelve runs from seeds 1 to N (100 by default), several at a time |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis with release 1.0's settings |
| `make eco1-final eco1-views` | release 1.1's ECO stage on a copy of release 1.0's final database, fill and GDS, and its views |
| `make eco1-moved`, `make eco1-ring-hold`, `make eco1-liberty-compare` | what the ECO changed against the start's DEF, the ring-input hold with an ideal driver, and the Liberty against the block's own timing (each has a `-fails` target, the last two) |
| `make eco1-paths` | the worst setup and hold path through each of the ECO's new cells, at SS and FF |
| `make eco1-bench` | lock, design and bench of band_detector_eco1 under `signoff`, part of `make test` |
| `make mutant-traces` | the mutant survivors built by hand, with their port values compared with the design's at every clock edge of the twelve runs |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.

Sign-off runs the bench from seeds 1 to 3 only. Soaks of the runs from
seeds 1 to 400 are recorded in runs/bench-seed-soak.rst (release 1.0) and
runs/eco1-bench.rst (release 1.1, thirteen runs). CI took 15 minutes 5 s in
a dry run of 35b1958 (a clean clone with an empty HOME), before release
1.1 added its own lock, design and bench checks, against its 20-minute aim.
A dry run of 55419ca, with those checks, passed in 41 minutes 44 s at a
lowered priority while the clean run and an ECO trial shared the machine.
A dry run of 6b96a09 passed in 17 minutes 34 s while the clean run
eco1-clean2 shared the machine.
