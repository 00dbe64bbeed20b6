# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock. The block is flat, so the
sign-off command's own timing is the flat timing.

![Routed design](runs/route-free-tree.png)

The design is **not signed off**. `make signoff` from a clean checkout built
it through synthesis and layout to GDS, and stopped in its ECO round. The
full `signoff run` (figures in `runs/signoff.csv`) and the project's scripts
were then started by hand on the routed design, and every miss stands in
`signoff/pending` with its figure (see Status).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The routed design is that of `runs/route-free-tree.rst`: `make signoff` from
a clean checkout of 7ae38e5, with the ECO stage and testbench of 9f6dc95.
Its ECO round stopped in the router (DRT-1231), so the sign-off run, the
target scripts and the power run read the routed design before the ECO
round. Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | met in func and shift at SS, TT and FF: +64.2 ps at SS, +252.7 at TT, +310.0 at FF (func) | signoff run, route-free-tree |
| Hold | no negative slack | -1.1 ps at FF on 2 endpoints (ring_in_data[3] to the ring's configuration register), in both modes; +3.5 ps at SS, +6.8 at TT | signoff run, route-free-tree |
| Core clock insertion | at most 350 ps | 338.3 ps at SS, 267.6 at TT, 229.1 at FF (extracted, nominal) | make targets, route-free-tree |
| Core clock skew | at most 80 ps | 69.3 ps at SS, 60.3 at TT, 59.5 at FF (all 7,443 register clock pins) | make targets, route-free-tree |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 118.7 ps at 25 of 7,845 flops, the free-running flops; misses | signoff run, route-free-tree |
| Cells | about 50,000 | 45,082 logic cells in sign-off's count, 54,256 with taps, clock and hold buffers | signoff run and make targets, route-free-tree |
| SLVT share | at most 28% of cells | 0% | make targets, route-free-tree |
| Clock-gated flops | at least 92% | 99.3% (7,793 of 7,845) | make targets, route-free-tree |
| Utilization | 54% | 53.1% (cells, taps and macros over the core) | make targets, route-free-tree |
| Outline | about 1.4 to 1 | core 206.5 by 149.0 µm (1.386), die 210.8 by 153.4 µm (1.375) | make targets, route-free-tree |
| Routing | clean, M1 to M7 for signals | no router marker, no antenna violation; sign-off routing 5 of 5, DRC and LVS pass | route-free-tree, signoff run |
| Static IR drop | at most 3% per rail | 1.20% on VDD, 1.17% on VSS (static, full-load workload, SRAMs at their stated power, fed over the M9 pins) | signoff run, route-free-tree |
| Idle power | at most 15% of full load | 14.8% (226.9 µW against 1,537.1 µW, TT, extracted) | make power, route-free-tree |
| Partial-load power | at most 60% of full load | 54.2% (833.3 µW) | make power, route-free-tree |
| Throughput | 2 pixels a cycle | `pixels_per_cycle` 2.0 | bench workload |
| Band update | at most 2,500 cycles | `band_update_cycles` 241 | bench workload |
| Override latency | at most 4 cycles | `override_cycles` 4 | bench |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | signoff run |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (one short), 18 of 20 | signoff run |
| Scan | 16 chains, shift through each | 16 chains of 408 to 496 flops, every bit as expected | make scan-shift, route-free-tree |
| Reset | no control output unknown after reset | none, on the synthesized netlist and the RTL in Icarus | make xcheck |

## Status

The RTL is frozen (last changed at 79a63c6). The outline is given in the
specification's floorplan section: core 206.496 by 149.040 µm, die 210.816
by 153.360 µm.

Closed: the specification (`doc/`), the reference model, the RTL of every
unit, the self-checking testbench with its twelve runs and three figures,
coverage, the constraints by mode, synthesis, floorplan, power grid, scan
insertion, placement, the clock tree within its insertion and skew targets,
global and detailed routing with no marker, fill and GDS, DRC and LVS, IR
drop, the idle and partial-load power ratios, and the project's scripts for
the clock, cell, outline, scan, reset and power targets, each seen to fail
on a bad input.

The full `signoff run` gave SIGNOFF FAIL with 22 checks passed. drc and
electrical failed only because their pending rows had become stale, and the
rows are now removed. The rest, each in `signoff/pending` with its figure:

- Clock-pin slew at the 24 free-running flops of core_clk (118.7 ps against
  60 ps at TT). To keep idle power down, `flow/cts.tcl` drives them from
  one BUFx6f whose net spans the die. Leaf buffers by region under it are
  the fix, and they must fit within the 3.7 µW left under the idle limit.
- Hold at FF, 1.1 ps short at two register-ring inputs. This is work for the
  ECO stage (`flow/eco.tcl`). Its round on this design stopped in the
  router with DRT-1231 on a scan flop's SE pin. The stage now pads the cells
  it adds and tears up neighbouring nets on that error. A second round still
  stopped on the same pin, and its retry had not finished.
- The all-modules mutant draw catches 25 of 30 (26 needed). None of the
  five survivors shows at the ports for a legal stream.
- The `rtl` check: 62 registers differ through registers that synthesis
  merged or recoded (`equiv` and `gatesim` pass). A `[[retimed]]` entry
  for them left 67 differing and was not kept.

The bench runs take 46 to 57 s of CPU under `signoff`, depending on the
machine's load, over the 40 s guide. CI took 26 minutes in a dry run,
against its 20-minute aim.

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
