# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock.

![Release 1.2, placement density](runs/eco2-clean.png)

Release 1.3 is a 1.1 GHz grade of release 1.2's function for the same slot
(outline, pins, macro row and grid unchanged), built from synthesis at a
909 ps core period in build/1100mhz (`make grade-views`,
signoff/band_detector_1100mhz.toml). It is built to GDS but **not signed
off**. Release 1.2's final database misses 909 ps by 12.1 ps on 21
endpoints (runs/grade-failing.rst). The grade's first final database
(c7d3397353a8, runs/grade-build.rst) meets setup (+23.2 ps) and hold
(+10.1 ps) at 909 ps and passes 27 of sign-off's checks, drc, lvs, ir and
frozen among them, but its clocks miss port skew (52.5 ps against 45.45),
clock slew at TT (69.7 ps against 60) and skew (84.5 ps against 80), and its
mutant row is release 1.2's. At 1.1 GHz its idle and partial-load power are
13.6% and 53.8% of 1,573.6 µW, and its ring inputs keep +15.4 ps of hold at
FF with an ideal driver. Releases 1.0 to 1.2 were rebuilt to their
checksums after the period became a setting
(runs/grade-settings-rebuild.rst). Releases 1.0 to 1.2 below form the
1.0 GHz grade.

The newest release of the 1.0 GHz grade is **1.2**, release 1.1's layout
with a functional ECO that folds frame ends which arrive while a table
write waits. It is **not signed off**: its mutant draw catches 25 of 30 (26 needed). Release 1.1 is
the last release with SIGNOFF PASS. The history of each release is in
`doc/release_notes.rst`.

## Targets and results, release 1.2

Layout figures come from part 3 of the clean run eco2-clean at d62b46d
(runs/eco2-clean.rst, final database sha256 13f8876925b1), which the sign-off
of run signoff-recheck (08fe3b2) read again on the same database. The
bench and the power figures run at the core period that the configuration
gives, 1.0 ns for all three releases (runs/bench-period.rst). Figures that
rest on the typical-only SRAM views are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | +78.88 ps at SS (func, m_mv_tdata[14]); met in func and shift at SS, TT and FF | eco2-clean, d62b46d |
| Hold | no negative slack | +10.9 ps at SS, +9.9 at TT, +9.3 at FF | eco2-clean, d62b46d |
| Ring-input hold, ideal driver | (finding of release 1.0) | +18.7 ps at FF in func, +32.5 ps in shift | eco2-clean, d62b46d |
| Clock-pin slew | at most 60 ps at TT | 57.2 ps | eco2-clean, d62b46d |
| Insertion and skew | at most 350 ps and 80 ps | 339.6 and 72.4 ps at SS | eco2-clean, d62b46d |
| Cells | about 50,000 (estimate) | 53,673 instances in the netlist view | eco2-clean, d62b46d |
| Utilization, outline | 54%, about 1.4:1 | 52.96%, 210.384 by 153.360 µm | eco2-clean, d62b46d |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 violations | eco2-clean, d62b46d |
| Static IR drop | at most 3% per rail | 1.19% | eco2-clean, d62b46d |
| Idle and partial-load power | at most 15% and 60% of full load | 14.1% and 54.1% (221.3 and 849.5 of 1,570.5 µW, `doc/power.rst`) | eco2-clean, d62b46d; bench-period, 1a55a4d |
| Scan, reset | 16 chains; no control output unknown after reset | 16 chains of 408 to 497 flops; none unknown | eco2-clean, d62b46d |
| Throughput, band update, override | 2 pixels a cycle, at most 2,500 and 4 cycles | 2.0, 241 and 4 | bench-period, 70d5eac |
| Coverage | 90% of lines and branches | 100% and 100% | eco2-clean, d62b46d |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (not met), 18 of 20 | mutant-patience, 05e3ab9 |

## Releases

| Release | Final database | Verdict | Run |
|---|---|---|---|
| 1.2 | 13f8876925b1 | SIGNOFF OPEN, mutants 25 of 30; `--release` fails on that row alone | signoff-recheck, eco2-release-check |
| 1.1 | bc9ff1c6a66c | SIGNOFF PASS, also with `--release` | signoff-recheck, eco1-release-check |
| 1.0 | f94662833c26 | SIGNOFF OPEN, mutants 25 of 30 | signoff-recheck, release-check |

## Hand-off

| Item | File | Made by |
|---|---|---|
| GDS, DEF, database | `build/eco2/flow/final/` | `make eco2-final` |
| LEF abstract, netlist, SPEF, SDC by mode | `build/eco2/flow/views/` | `make eco2-views` |
| Liberty at SS and FF | `build/eco2/flow/views/band_detector_ss.lib`, `_ff.lib` | `make eco2-views` |
| Constraints | `constraints/func.sdc`, `constraints/shift.sdc` | committed |
| Three-workload power report | `doc/power.rst` | `make eco2-scripts`, `make eco2-power-doc POWER_RUN=NAME` |
| Integration notes, interface | `doc/integration.rst`, `doc/interface.rst` | committed |

Releases 1.0 and 1.1 are built under `build/flow` and `build/eco1` by
`make views` and `make eco1-final eco1-views` (`doc/release_notes.rst`).

## Open

- `band_detector:mutants`, `band_detector_eco2:mutants`: survivors 5, 7,
  18, 26 and 29, none of which shows at the ports under a legal stream.
  Survivor 7 shows only when a clock gate's test pin rises, which the
  sign-off command sets aside, but its analysis runs under a fixed 15 s CPU
  limit that `patience` does not raise (row reason `tool:`,
  runs/mutant-patience.rst; tried again at 77fdb04 with the same outcome).
  `make mutant-traces` stands in for it.
- `tracker_two_writes`, `tracker_three_ends`: listed bench misses of
  releases 1.0 and 1.1, fixed in 1.1 and 1.2.

## Build and test

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off
and which the project needs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (`make test`) |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan and scan check, `signoff run --early`, and the grade's lock, design and bench checks at 0.909 ns |
| `make signoff` | all four releases from a clean checkout to GDS, the grade beside release 1.0, their sign-offs with `--record`, the project's scripts on every final database, the grade's ring-input hold and Liberty checks, and the checksums of releases 1.0 to 1.2 |
| `make grade-failing` | release 1.2's final database timed at 909 ps, its failing endpoints by group |
| `make -f tb/tb.mk bench` | the twelve bench runs in Verilator, at design.json's period or `PERIOD_NS=` |
| `make power POWER_DB=...` | the idle, partial-load and full-load power figures |
| `make targets`, `make scan-shift`, `make xcheck` | insertion, skew, SLVT share, gated flops and outline; a shift through all 16 chains; the four-state reset check |
| `make mutant-traces` | the mutant survivors built by hand, with their ports compared with the design's |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.
The latest CI dry run on an otherwise idle machine, of 84d55eb from a clean
clone with an empty HOME, passed in 15 minutes 4 s. With the grade's
checks added, 26c0191 passed in 31 minutes 14 s at lowered priority beside
the grade's sign-off and release 1.1's rebuild, so its time on an idle
machine is still to be measured; the runs are in the release notes.
