# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock.

![Release 1.2.1, placement density](runs/eco3-final.png)

The newest release of the 1.0 GHz grade is **1.2.1**, release 1.2's layout
with a third functional ECO: band_finder writes the table only after the
tracker has applied every result of the search, so a late vector field uses
the speed from after a measurement that ran into row 0 of the next frame.
Its sign-off ends **SIGNOFF OPEN** on one row, the mutant draw (25 of 30,
26 needed), and `signoff run --release` fails on that row alone. Release
1.1 is the last release with SIGNOFF PASS. The history of each release is in
`doc/release_notes.rst`.

Release 1.3 is a 1.1 GHz grade of release 1.2's function for the same slot
(outline, pins, macro row and grid unchanged), built from synthesis at a
909 ps core period in build/1100mhz (`make grade-views`,
signoff/band_detector_1100mhz.toml). Its work is on hold and it is **not
signed off**. It builds from the unpatched sources with release 1.2's
patches, so it keeps the fault that release 1.2.1 mends until it is built
from the mended ones. Release 1.2's final database misses 909 ps by 12.1 ps
on 21 endpoints (runs/grade-failing.rst). The grade's first final database
(c7d3397353a8, runs/grade-build.rst) meets setup (+23.2 ps) and hold
(+10.1 ps) at 909 ps and passes 27 of sign-off's checks, drc, lvs, ir and
frozen among them, but its clocks miss port skew (52.5 ps against 45.45),
clock slew at TT (69.7 ps against 60) and skew (84.5 ps against 80), and its
mutant row is release 1.2's. At 1.1 GHz its idle and partial-load power are
13.6% and 53.8% of 1,573.6 µW, and its ring inputs keep +15.4 ps of hold at
FF with an ideal driver. Releases 1.0 to 1.2 were rebuilt to their
checksums after the period became a setting
(runs/grade-settings-rebuild.rst).

## Targets and results, release 1.2.1

Layout figures come from the sign-off run of release 1.2.1's final database
(sha256 f8bace68fd9d), eco3-route at 7d778d9 (runs/eco3-route.rst), and
the bench figures from the same run. Figures that rest on the typical-only
SRAM views are estimates. Against release 1.2, setup at SS is 0.010 ps
smaller (+78.873 against +78.883 ps, listed in runs/eco3-route.rst); every
other margin that release 1.2 stated holds.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | +78.87 ps at SS (func, m_mv_tdata[14]); met in func and shift at SS, TT and FF | eco3-route, 7d778d9 |
| Hold | no negative slack | +10.9 ps at SS, +9.9 at TT, +9.3 at FF | eco3-route, 7d778d9 |
| Ring-input hold, ideal driver | (finding of release 1.0) | +18.7 ps at FF in func, +32.5 ps in shift | eco3-route, 7d778d9 |
| Clock-pin slew | at most 60 ps at TT | 57.2 ps | eco3-route, 7d778d9 |
| Insertion and skew | at most 350 ps and 80 ps | 339.6 and 72.4 ps at SS | eco3-route, 7d778d9 |
| Cells | about 50,000 (estimate) | 53,672 instances in the netlist view | eco3-route, 7d778d9 |
| Utilization, outline | 54%, about 1.4:1 | 52.96%, 210.384 by 153.360 µm | eco3-route, 7d778d9 |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 violations | eco3-route, 7d778d9 |
| Static IR drop | at most 3% per rail | 1.20% (VDD), 1.16% (VSS) | eco3-route, 7d778d9 |
| Idle and partial-load power | at most 15% and 60% of full load | 14.1% and 54.1% (221.3 and 849.5 of 1,570.5 µW, `doc/power.rst`) | eco3-route, 7d778d9 |
| Scan, reset | 16 chains; no control output unknown after reset | 16 chains of 408 to 497 flops; none unknown | eco3-route, 7d778d9 |
| Throughput, band update, override | 2 pixels a cycle, at most 2,500 and 4 cycles | 2.0, 241 and 4 | eco3-route, 7d778d9 |
| Coverage | 90% of lines and branches | 100% and 100% | eco3-route, 7d778d9 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (not met), 18 of 20 | eco3-route, 7d778d9 |

## Releases

| Release | Final database | Verdict | Run |
|---|---|---|---|
| 1.2.1 | f8bace68fd9d | SIGNOFF OPEN, mutants 25 of 30; `--release` fails on that row alone | eco3-route |
| 1.2 | 13f8876925b1 | SIGNOFF OPEN, mutants 25 of 30; `--release` fails on that row alone | signoff-recheck, eco2-release-check |
| 1.1 | bc9ff1c6a66c | SIGNOFF PASS, also with `--release` | signoff-recheck, eco1-release-check |
| 1.0 | f94662833c26 | SIGNOFF OPEN, mutants 25 of 30 | signoff-recheck, release-check |

## Hand-off

| Item | File | Made by |
|---|---|---|
| GDS, DEF, database | `build/eco3/flow/final/` | `make eco3-final` |
| LEF abstract, netlist, SPEF, SDC by mode | `build/eco3/flow/views/` | `make eco3-views` |
| Liberty at SS and FF | `build/eco3/flow/views/band_detector_ss.lib`, `_ff.lib` | `make eco3-views` |
| Constraints | `constraints/func.sdc`, `constraints/shift.sdc` | committed |
| Three-workload power report | `doc/power.rst` | `make eco3-scripts`, `make eco3-power-doc POWER_RUN=NAME` |
| Integration notes, interface | `doc/integration.rst`, `doc/interface.rst` | committed |

Releases 1.0, 1.1 and 1.2 are built under `build/flow`, `build/eco1` and
`build/eco2` by `make views`, `make eco1-final eco1-views` and `make
eco2-final eco2-views` (`doc/release_notes.rst`). Each release's ECO starts
from the final database of the release before it, so every ECO script and
patch in `eco/` is part of release 1.2.1's build, and none is left out of
the build or CI.

## Open

- `band_detector:mutants`, `band_detector_eco2:mutants`,
  `band_detector_eco3:mutants`: survivors 5, 7, 18, 26 and 29, none of
  which shows at the ports under a legal stream. Survivor 7 shows only when
  a clock gate's test pin rises, which the sign-off command sets aside, but
  its analysis runs under a fixed 15 s CPU limit that `patience` does not
  raise (row reason `tool:`, runs/mutant-patience.rst; tried again at
  77fdb04, and on 29 December for all three rows, in both sign-off runs of
  release 1.2.1, runs/eco3-route.rst, with the same outcome). `make
  mutant-traces` stands in for it.
- Release 1.2.1's setup at SS is 0.010 ps below release 1.2's (+78.873
  against +78.883 ps), from 0.012 fF more on the clock leaf of the worst
  path's launch register, whose wires did not change (runs/eco3-route.rst).
- The 1.1 GHz grade (release 1.3) is on hold with release 1.2's function;
  the band_detector_1100mhz rows in `signoff/pending` are its own.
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
| `make signoff` | all five releases (1.0, 1.1, 1.2, 1.2.1 and the grade) from a clean checkout to GDS, the grade beside release 1.0, their sign-offs with `--record`, the project's scripts on every final database, the grade's ring-input hold and Liberty checks, and the checksums of releases 1.0 to 1.2.1 |
| `make eco3-final eco3-views`, `make eco3-scripts` | release 1.2.1 from release 1.2's final database, its views, and the project's scripts on it |
| `make eco3-late-field-fails`, `make eco3-late-field-period` | the bench run `tracker_late_field` failing on a copy with release 1.2's table hold; passing on release 1.2.1 and failing on that copy at 0.909 ns |
| `make grade-failing` | release 1.2's final database timed at 909 ps, its failing endpoints by group |
| `make -f tb/tb.mk bench` | the twelve bench runs in Verilator, at design.json's period or `PERIOD_NS=` |
| `make power POWER_DB=...` | the idle, partial-load and full-load power figures |
| `make targets`, `make scan-shift`, `make xcheck` | insertion, skew, SLVT share, gated flops and outline; a shift through all 16 chains; the four-state reset check |
| `make mutant-traces` | the mutant survivors built by hand, with their ports compared with the design's |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.
The latest CI dry run, of bfc9ef2 from a clean clone with an empty HOME on
an otherwise idle machine, passed in 9 minutes 52 s; the earlier runs are in
the release notes.
