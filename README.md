# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock. The block is flat, so the
sign-off command's own timing is the flat timing.

![Release 1.2, placement density](runs/eco2-clean.png)

This is **release 1.2**: release 1.1's layout with a second functional ECO.
In releases 1.0 and 1.1, band_finder kept one waiting frame end, so a frame
end that came while a table write waited overwrote the flags of the one
before it, and a detector-off frame could leave a slot occupied (bench run
`tracker_three_ends`). Every table write lands within about 110 cycles of
its frame end and a line has at least 256 beats, so a frame that ends inside
that wait is an early frame or a detector-off frame. Release 1.2 folds each
such frame end into the waiting one and keeps it a detector-off end once any
of them had the detector off. The change is a patch to a copy of the sources
after release 1.1's (`eco/eco2_rtl.patch`, one flop's next state, no new
flop) and an ECO stage on a copy of release 1.1's final database
(`eco/eco2.tcl`): one OA31 gate in filler sites beside its pins, five nets
routed again, and the router's own check on their window in place of
release 1.1's fixed cap points. The stage also swaps the first buffer of
the output path m_mv_tdata[3] for its low-Vt twin in place (same footprint
and pins, no wire changed): the new wires had moved the mean clock arrival
by less than 0.001 ps, which changed the register that the port budgets
count from and took 0.17 ps from that path, and the swap gives it 23.5 ps.

Release 1.2 is **not signed off**. Its mutant draw catches 25 of 30 (26
needed): survivor 5, the tracker's wait for a running search, which release
1.1's three-end cases caught only through the overwritten flags, survives
again, because the fold makes the moment of the table write invisible at
the ports. The row `band_detector_eco2:mutants` in `signoff/pending` stands
for that reason alone, and `signoff run --release` on its configuration
ends SIGNOFF FAIL on the mutant draw alone, with 29 checks passed
(runs/eco2-release-check.rst). Release 1.1 is the last release
with SIGNOFF PASS (runs/eco1-release-check.rst). Every margin of release
1.1 is kept; setup at SS is +78.88 ps against release 1.1's +64.92 ps.

## Targets and results

Release 1.2's figures come from the clean run eco2-clean
(runs/eco2-clean.rst): one `make signoff` in a clean clone with an empty
build folder, started at 45b1296 for release 1.0's build, resumed in the
same folder at eac578c, which rebuilt releases 1.0 and 1.1 with their
released checksums (f94662833c26, bc9ff1c6a66c), and resumed again at
d62b46d (part 3), which built release 1.2's final database with sha256
13f8876925b1, the same as trial 4, as the committed stage (with its
routing rounds in sessions of their own) builds it in the project's folder,
and as the database of the release run there
(runs/eco2-release-check.rst). Release 1.1's figures are those of the
clean run eco1-clean2, which eco2-clean reproduced.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Release 1.2 | Release 1.1 |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | met in func and shift at SS, TT and FF: +78.88 ps at SS (func, m_mv_tdata[14]) | +64.92 ps (m_mv_tdata[3]) |
| Hold | no negative slack | met in both modes: +10.9 ps at SS, +9.9 at TT, +9.3 at FF | same |
| Ring-input hold, ideal driver | (finding of release 1.0) | +18.7 ps at FF in func, +32.5 ps in shift (`make eco2-ring-hold`) | same |
| Liberty against the block | (finding of release 1.0) | within 0.13 ps on clock-to-output and 2.3 ps on transition at SS and FF (`make eco2-liberty-compare`) | same |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 57.2 ps | 57.2 ps |
| Core clock insertion and skew | at most 350 ps and 80 ps | 339.6 ps and 72.4 ps at SS, 254.7 and 52.6 at TT, 218.6 and 56.0 at FF (`make targets`, no clock net changed) | same |
| Cells | about 50,000 (estimate), ceiling 100,000 | 53,673 instances in the netlist view; sign-off counts 44,512 logic cells in the patched copy's synthesis | 53,672; 44,848 |
| ECO size | goals from a trial of the stage | 1 cell added, 1 resized (BUFx3 RVT to LVT in place), none removed or moved, 5 nets routed (frozen check) | 11 cells, 24 nets |
| Utilization, outline | 54% (52.4% to 54.7%), die at most 32,265 µm² | 52.96%, die 210.384 by 153.360 µm, unchanged (frozen check) | same |
| Routing | clean, M1 to M7 for signals | clean: router check 0 markers, sign-off routing and DRC 0 violations | clean |
| Static IR drop | at most 3% per rail | 1.19% | 1.19% |
| Idle and partial-load power | at most 15% and 60% of full load | 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5 µW, `doc/power.rst`) | same |
| Scan, reset | 16 chains shift; no control output unknown after reset | 16 chains of 408 to 497 flops, every bit as expected; none unknown | same |
| Throughput, band update, override | 2 pixels a cycle, at most 2,500 and 4 cycles | 2.0, 241 and 4 (bench workload) | 2.0, 241 and 4 |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (not met), 18 of 20 | 26 of 30, 18 of 20 |

## Release 1.2

`make signoff` builds release 1.0 from synthesis, then release 1.1 on a copy
of its final database and release 1.2 on a copy of release 1.1's, runs the
sign-off of each and the project's scripts on every final database, and
fails when release 1.0's or 1.1's final database differs from its released
checksum (f94662833c26, bc9ff1c6a66c). Release 1.2's files are built under
`build/eco2`:

| Item | Where | Built by |
|---|---|---|
| Patched RTL and bench | `build/eco2/src` (`eco/rtl.patch`, `eco/bench.patch`, `eco/eco2_rtl.patch`, `eco/eco2_bench.patch` on a copy of the sources) | `make eco2-src` |
| Netlist of the patched RTL, for equivalence | `build/eco2/flow/synth/band_detector.v` | `make eco2-synth` |
| Final database, DEF and GDS | `build/eco2/flow/final/` | `make eco2-final` (`eco/eco2.tcl` in up to four routing rounds, then the flow's finish script) |
| LEF, netlist, SPEF and SDC views, Liberty at SS and FF | `build/eco2/flow/views/` | `make eco2-views` |
| What the ECO changed | `build/eco2/flow/reports/eco2.rpt`, `moved.rpt` | `make eco2-final`, `make eco2-moved` |
| Ring-input hold and Liberty checks | `build/eco2/ring_hold`, `build/eco2/liberty_compare` | `make eco2-ring-hold`, `make eco2-liberty-compare` |
| Worst paths through the new gate and the resized buffer | `build/eco2/flow/logs/cell_paths_*.log` | `make eco2-paths` |
| Sign-off | `build/signoff/eco2` | `make signoff` (configuration `signoff/band_detector_eco2.toml`) |
| Power report | `doc/power.rst` | `make eco2-scripts`, then `make eco2-power-doc POWER_RUN=NAME` |
| Integration notes | `doc/integration.rst`, section Release 1.2 | written from the final database |

Sign-off of band_detector_eco2 ends SIGNOFF OPEN in part 3 of the clean run
eco2-clean (27 checks passed, the mutant row open) and SIGNOFF FAIL in
release mode on the mutant draw alone (29 passed, record check among them,
runs/eco2-release-check.rst). In the same run release 1.1's sign-off ends
SIGNOFF PASS and release 1.0's SIGNOFF OPEN on its own mutant row, as
before.

Closed in release 1.2: the three-end fault (25 cases of two, three and up
to 80 frame ends in one wait, of both kinds in every order but two changes
of kind, at the first and last cycle of the wait, with and without a
search, at the merge's start and across a core reset, in the tracker run,
and a fold check that fails a run when a frame with a complete line is
folded, runs/eco2-bench.rst), the ECO's line ends, which the stage now finds
with the router's own check on its window and no earlier run's coordinates
(no held line end needed a cap in release 1.2, and the check is seen to
find a wire placed too close, runs/eco2-route.rst), and the
power step of `make eco1-scripts` with `build/` linked outside the checkout
(runs/power-checkout.rst). A probe with a held wire's corner placed 8 nm
from a line end of the new net showed that within one session the router's
check missed that corner and a second routing round took no notice of its
cap; the stage now runs each routing round, and the check, in a session of
its own, and on the probe it finds the corner, caps it and routes clean in
round 2 (`make eco2-route-check-corner eco2-cap-round-probe`). Built again
so, release 1.2's final database is the same file (13f8876925b1).

Also closed in release 1.2: setup at SS. Without the buffer swap it read
+64.75 ps against release 1.1's +64.92 ps, with the same data path, because
the port budgets count from a register that sign-off's SDC procedure takes
as the mean clock arrival, and the new wires moved that mean by less than
0.001 ps, enough to change the register. Keeping new wires off the tracks
beside clock wires (trial 3) did not change it back; the low-Vt twin of the
path's first buffer, which drives 30 fF with a 172 ps slew, gives the path
23.5 ps, and the worst path is now another output, at +78.88 ps
(runs/eco2-route.rst, trial 4).

Open in release 1.2, in `signoff/pending`:

- `band_detector_eco2:mutants`: 25 of 30, survivors 5, 7, 18, 26 and 29.
  Survivor 26 also passes a scene aimed at it. Neither the design nor the
  draw was changed.

Not covered: the fold check runs in the bench's own builds and its soak,
not in sign-off's bench, whose runs cannot reach inside the design.

Releases 1.0 and 1.1 are still built by `make` exactly as before: `rtl/`,
the flow's stage scripts and settings, `eco/eco1.tcl` and both
configurations are unchanged (the stamp rules now write each make's hash to
a file of its own, which changes no hash, and the two placement reports run
side by side, which changes no stage), and `make signoff` checks both
released checksums after building all three releases. Release 1.1's bench
still runs in its own sign-off, where `tracker_three_ends` stays a listed
miss, since that design keeps the fault.

## Release 1.1

Release 1.1 is release 1.0's layout with one functional ECO and a hold
margin for the ring inputs, and the last release with SIGNOFF PASS:
`signoff run --release` on band_detector_eco1 passed 30 checks with none
open (runs/eco1-release-check.rst), on the final database with sha256
bc9ff1c6a66c, which the clean run eco1-clean2 rebuilt. Its files are built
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
| Power report | `build/eco1/power/final.rpt` (`doc/power.rst` now gives release 1.2's) | `make eco1-scripts`, then `make eco1-power-doc POWER_RUN=NAME` on its results |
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
  the RTL of releases 1.0 and 1.1, and release 1.2 fixes it. It is a listed
  miss of their benches, not one of sign-off's twelve runs.

The margins of release 1.0 were kept: the clock-pin slew is back at 57.2 ps
since the ring hold buffers moved beside the last buffer of each ring input
(trial 9 of runs/eco1-route.rst), and setup, hold, insertion and skew were
kept or grew. The two corner-spacing violations of the first committed
stage are gone: the stage caps the two held M3 line ends where they lay,
and sign-off's routing and DRC checks are clean.

Release 1.0 is still built by `make` exactly as before: `rtl/`, the flow's
stages, `make eco`, `flow/views.tcl` and `signoff/band_detector.toml` are
unchanged, and release 1.0's final database keeps its sha256
(f94662833c26) after `make signoff` has built all three releases.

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
| Power figures | `build/power/final` (`doc/power.rst` now gives release 1.2's) | `make power POWER_DB=build/flow/final/band_detector.odb` |
| Integration notes | `doc/integration.rst` | written from the final database |


## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off
and which the project needs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `make test` |
| `make test` | lock, design, bench, coverage and mutants under `signoff`, lock and design for band_detector_eco1, lock, design and bench for band_detector_eco2, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make -f tb/tb.mk bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make cts route finish eco views` | clock tree, routing, fill and GDS, the ECO round, and the hand-off views (netlist, LEF, Liberty and SPEF at SS and FF, SDC by mode) |
| `make signoff` | all of the above, the ECOs of releases 1.1 and 1.2, `signoff run` in full with `--record` on all three releases, the project's scripts on every final database, and the released checksums of releases 1.0 and 1.1 |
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
| `make eco1-bench`, `make eco1-design` | lock, design and bench of band_detector_eco1 under `signoff`, and its lock and design alone (part of `make test`) |
| `make eco2-src`, `make eco2-synth`, `make eco2-final eco2-views` | release 1.2's doubly patched copy, its synthesis, and its ECO stage on a copy of release 1.1's final database with fill, GDS and views |
| `make eco2-moved`, `make eco2-ring-hold`, `make eco2-liberty-compare`, `make eco2-paths` | what release 1.2's ECO changed, the ring-input hold, the Liberty against the block, and the worst paths through the new gate |
| `make eco2-route-check-fails` | the stage's routing check on its routed database with a wire placed too close to the new net, which it must find |
| `make eco2-route-check-corner`, `make eco2-cap-round-probe` | the stage's routing rounds on a probe start with a held wire's corner 8 nm past a line end of the new net: round 1 must find the corner, and its cap must clear it (one run of the probe, about 9 minutes, serves both when made in one call; `make -k` runs the second if the first fails) |
| `make eco2-bench`, `make eco2-scripts` | lock, design and bench of band_detector_eco2 (part of `make test`), and the project's scripts on release 1.2's final database |
| `make mutant-traces` | the mutant survivors built by hand, with their port values compared with the design's at every clock edge of the twelve runs |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.

Sign-off runs the bench from seeds 1 to 3 only. Soaks of the runs from
seeds 1 to 400 are recorded in runs/bench-seed-soak.rst (release 1.0),
runs/eco1-bench.rst (release 1.1, thirteen runs) and runs/eco2-bench.rst
(release 1.2, fourteen runs). CI took 15 minutes 5 s in
a dry run of 35b1958 (a clean clone with an empty HOME), before release
1.1 added its own lock, design and bench checks, against its 20-minute aim.
A dry run of 55419ca, with those checks, passed in 41 minutes 44 s at a
lowered priority while the clean run and an ECO trial shared the machine.
A dry run of 6b96a09 passed in 17 minutes 34 s while the clean run
eco1-clean2 shared the machine. Release 1.2's bench takes the place of
release 1.1's in CI, and release 1.1 keeps its lock and design checks. A
dry run of fcf4ebf, with the checks in two lanes, passed in 23 minutes
11 s, and a dry run of bb47363, in three lanes, in 20 minutes 59 s, over
the 20-minute aim; both ran while the clean run eco2-clean built release
1.0's ECO round on 8 threads beside them, and the flow through placement
was the last lane to end. A dry run of 430e02b, in three lanes with an
empty HOME on an otherwise idle machine, passed in 18 minutes 4 s, within
the aim. A dry run of 64caf51 passed in 22 minutes 34 s while a 4-thread
routing probe shared the machine, and one of 34c49c5 in 22 minutes 11 s on
an otherwise idle machine, each step of the flow lane about a fifth slower
than in 430e02b's run; the two mode reports of that lane then ran one after
the other (2 and 4 minutes). They now run side by side, and a dry run of
0965701 on an otherwise idle machine passed in 17 minutes 59 s, with the
reports taking 2 minutes.
