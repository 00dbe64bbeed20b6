# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock. The block is flat, so the
sign-off command's own timing is the flat timing.

![Routed design](runs/route-balanced-tree.png)

The design is **not signed off**. It is laid out to GDS and has been through
one full `signoff run`, whose figures are in `runs/signoff.csv`; every miss
stands in `signoff/pending` with its figure (see Status).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The routed design (route-balanced-tree) was built with the clock tree of
35d8440 and the routing and finish stages of f111158, and the full sign-off
run read it. Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | met in func and shift at SS, TT and FF: +16.5 ps at SS, +187.2 at TT, +256.6 at FF (func) | signoff run, route-balanced-tree |
| Hold | no negative slack | -2.7 ps at SS, -0.6 ps at TT, -12.8 ps at FF, on scan inputs of the override and ring registers and at scan_out[15]; every other endpoint met | signoff run, route-balanced-tree |
| Core clock insertion | at most 350 ps | 339.3 ps at SS, 256.8 at TT, 220.2 at FF (extracted, nominal) | make targets, route-balanced-tree |
| Core clock skew | at most 80 ps | 70.0 ps at SS, 51.3 at TT, 49.0 at FF (all 7,443 register clock pins) | make targets, route-balanced-tree |
| Cells | about 50,000 | 45,082 logic cells in sign-off's count, 54,138 with taps, clock and hold buffers | signoff run and make targets, route-balanced-tree |
| SLVT share | at most 28% of cells | 0% | make targets, route-balanced-tree |
| Clock-gated flops | at least 92% | 99.3% (7,793 of 7,845) | make targets, route-balanced-tree |
| Utilization | 54% | 53.2% (cells, taps and macros over the core) | make targets, route-balanced-tree |
| Outline | about 1.4 to 1 | core 206.5 by 149.0 µm (1.386), die 210.8 by 153.4 µm (1.375) | make targets, route-balanced-tree |
| Routing | clean, M1 to M7 for signals | no router marker, no antenna violation; sign-off routing check 5 of 5 | route-balanced-tree, signoff run |
| Static IR drop | at most 3% per rail | 1.20% (8.4 mV, static, full-load workload with the SRAMs at their stated power, fed over the M9 pins) | signoff run, route-balanced-tree |
| Idle power | at most 15% of full load | 28.8% (520.1 µW against 1,807.9 µW, extracted), misses: 52 buffers on the free-running clock take 411 µW. The tree of 3ac7dae gives 16.8% at placement (cts-idle-power) | make power, route-balanced-tree |
| Partial-load power | at most 60% of full load | 61.8% (1,118.0 µW, extracted), misses; 55.4% with the tree of 3ac7dae at placement (cts-idle-power) | make power, route-balanced-tree |
| Throughput | 2 pixels a cycle | `pixels_per_cycle` 2.0 | bench workload |
| Band update | at most 2,500 cycles | `band_update_cycles` 241 | bench workload |
| Override latency | at most 4 cycles | `override_cycles` 4 | bench |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | signoff run |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (one short), 18 of 20 | signoff run |
| Scan | 16 chains, shift through each | 16 chains of 408 to 496 flops, every bit as expected | make scan-shift on the routed design |
| Reset | no control output unknown after reset | none, on the synthesized netlist and the RTL in Icarus | make xcheck |

## Status

The RTL is frozen (last changed at 79a63c6). The outline is given in the
specification's floorplan section: core 206.496 by 149.040 µm, die 210.816
by 153.360 µm.

Closed: the specification (`doc/`), the reference model, the RTL of every
unit, the self-checking testbench with its twelve runs and three figures,
coverage, the constraints by mode, synthesis, floorplan, power grid, scan
insertion, placement, the clock tree, global and detailed routing with no
marker, fill and GDS, and the project's scripts for the clock, cell, outline,
scan and reset targets, each seen to fail on a bad input.

Open, each in `signoff/pending` with its figure:

- Idle and partial-load power on the routed design (28.8% and 61.8% of full
  load). The routed design carries the clock tree of 35d8440, whose
  free-running net has 52 buffers. The tree of the current `flow/cts.tcl`
  brings idle to 16.8% and partial load to 55.4% at placement
  (`runs/cts-idle-power.rst`), and has not been routed yet. Idle is still
  over its 15%, and the free-running tree is the next work.
- Hold on four scan and scan-port paths (at most 12.8 ps at FF) and slew on
  eight register-ring pins (325.6 ps against 320 ps at SS). They are for the
  scripted ECO stage (`flow/eco.tcl`) on the routed database, which has not
  yet completed a round on this design, and which runs no slew repair yet.
- The all-modules mutant draw catches 25 of 30 (26 needed).
- From the full `signoff run` (SIGNOFF FAIL, 22 checks passed): one DRC
  marker (V1.S.2 at 15.61, 78.13 µm), and the `rtl` check, where 62
  registers differ through registers that synthesis merged or recoded
  (`equiv` and `gatesim` pass). The run's crossings failure (two wanted
  toggles under the names that synthesis gives them) is mended in
  `signoff/band_detector.toml`, and crossings now passes 6 of 6.

The full `signoff run` of this round read the routed design of
`runs/route-balanced-tree.rst`. The bench runs take about 90 s of CPU
under `signoff`, over the 40 s guide, and CI took 33 minutes on a loaded
machine against its 20-minute aim.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off
and which the project needs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `make test` |
| `make test` | lock, design, bench, coverage and mutants under `signoff`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make -f tb/tb.mk bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make cts route finish eco views` | clock tree, routing, fill and GDS, the ECO round, and the hand-off views (netlist, LEF, Liberty and SPEF at SS and FF, SDC by mode) |
| `make signoff` | all of the above, then `signoff run` in full with `--record`, then the project's scripts on the final database |
| `make targets` | core_clk insertion delay and skew at SS, TT and FF, SLVT share, gated flops, utilization and outline |
| `make power` | the idle, partial-load and full-load power figures (`POWER_DB=` for a laid-out database) |
| `make scan-shift`, `make xcheck` | a shift through all 16 scan chains, and the four-state reset check in Icarus |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.
