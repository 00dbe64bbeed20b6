# Castine-SBD band detector

`band_detector` finds horizontal bands of scrolling text (tickers and captions)
in the luma stream of a 4K frame-rate converter, measures the horizontal speed
of each band from one frame to the next with a 64-lane SAD search, and replaces
the motion vectors inside a locked band that disagree with that speed. It is one
flat ASAP7 block with eight SRAM macros, timed for 1.0 GHz at the slow corner,
with a register ring on its own 100 MHz clock. The block is flat, so the
sign-off command's own timing is the flat timing.

![Routed design](runs/route-early-lift.png)

The design is **not signed off**. `make signoff` from a clean checkout of
0acddb1 built it through the clock tree, routing, GDS and the ECO round
(synthesis to placement had the same inputs as the run before and were not
redone), and ran the full `signoff run` (SIGNOFF OPEN, 26 checks passed,
figures in `runs/signoff.csv`) and the project's scripts with no manual
step. Every project script passes. The one miss, the mutant bar, stands in
`signoff/pending` with its figures (see Status). `make signoff` from clean
checkouts of 5413a6c and of 881199c (after two fixes to the bench), with
that run's build folder copied in, found every stage up to date, ran
sign-off and the scripts again (37 and 31 minutes) and gave the same verdict
and the same figures.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The final design is that of `runs/route-early-lift.rst`: `make signoff`
from a clean checkout of 0acddb1, after its ECO round. Figures that rest on
the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 0.63 V, 100 C | met in func and shift at SS, TT and FF: +64.7 ps at SS (func) | signoff run, route-early-lift |
| Hold | no negative slack | met in both modes: +10.9 ps at SS, +9.9 at TT, +6.3 at FF (73 hold buffers added by the ECO round) | signoff run, route-early-lift |
| Core clock insertion | at most 350 ps | 339.6 ps at SS, 254.7 at TT, 218.6 at FF (extracted, nominal) | make targets, route-early-lift |
| Core clock skew | at most 80 ps | 72.4 ps at SS, 52.6 at TT, 56.0 at FF (all 7,465 register clock pins) | make targets, route-early-lift |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 57.2 ps, 0 of 7,867 flops over | signoff run, route-early-lift |
| Cells | about 50,000 | 47,428 after synthesis and 44,699 logic cells in sign-off's count, 53,653 with taps, clock and hold buffers | signoff run and make targets, route-early-lift |
| SLVT share | at most 28% of cells | 0% | make targets, route-early-lift |
| Clock-gated flops | at least 92% | 99.3% (7,815 of 7,867) | make targets, route-early-lift |
| Utilization | 54% | 52.96% (cells, taps and macros over the core, without fill) | make targets, route-early-lift |
| Outline | about 1.4 to 1 | core 206.1 by 149.0 µm (1.383), die 210.4 by 153.4 µm (1.372) | make targets, route-early-lift |
| Routing | clean, M1 to M7 for signals | no router marker, no antenna violation; sign-off routing, DRC and LVS pass | route-early-lift, signoff run |
| Static IR drop | at most 3% per rail | 1.19% (static, full-load workload, SRAMs at their stated power, fed over the M9 pins) | signoff run, route-early-lift |
| Idle power | at most 15% of full load | 14.3% (221.3 µW against 1,547.8 µW, TT, extracted) | make power, route-early-lift |
| Partial-load power | at most 60% of full load | 54.2% (838.2 µW) | make power, route-early-lift |
| Throughput | 2 pixels a cycle | `pixels_per_cycle` 2.0 | bench workload |
| Band update | at most 2,500 cycles | `band_update_cycles` 241 | bench workload |
| Override latency | at most 4 cycles | `override_cycles` 4 | bench |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | signoff run |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (one short), 18 of 20 | signoff run |
| RTL against layout | every register proved (sign-off's rtl check) | 7,869 of 7,869 registers' next states equal | signoff run, route-early-lift |
| Scan | 16 chains, shift through each | 16 chains of 408 to 497 flops, every bit as expected | make scan-shift, route-early-lift |
| Reset | no control output unknown after reset | none, on the synthesized netlist and the RTL in Icarus | make xcheck |

## Status

The RTL is frozen (last changed at 79a63c6). The outline is given in the
specification's floorplan section: core 206.064 by 149.040 µm, die 210.384
by 153.360 µm. Synthesis that keeps every register made it 0.432 µm
narrower than at the freeze.

Closed: the specification (`doc/`), the reference model, the RTL of every
unit, the self-checking testbench with its twelve runs and three figures,
coverage, the constraints by mode, synthesis, floorplan, power grid, scan
insertion, placement, the clock tree within its insertion and skew targets
and the clock-pin slew bar, global and detailed routing with no marker,
fill and GDS, the ECO round, setup and hold at every corner, DRC and LVS,
IR drop, the RTL comparison, the idle and partial-load power ratios, and
the project's scripts for the clock, cell, outline, scan, reset and power
targets, each seen to fail on a bad input.

The full `signoff run` of `make signoff` gave SIGNOFF OPEN with 26 checks
passed. The one miss is in `signoff/pending` with its figures:

- The all-modules mutant draw catches 25 of 30 (26 needed). None of the
  five survivors shows at the ports for a legal stream. Built by hand into
  copies of the RTL (`make mutant-traces`), each gives m_mv and ring
  outputs equal to the design's at every clock edge of all twelve bench
  runs, survivor 7 with test_mode high (runs/mutant-port-traces.rst).
  Sign-off's proofs of all five ended undecided.

The core_clk skew at SS was 91.0 ps on the design before (route-leaves).
The tree stage now gives delay buffers to a leaf gate whose registers all
come early, and the routed skew is 72.4 ps. A trial that split the
lanes' wire-bound clock leaves (cts-slew-split) routed with 55.8 ps of
clock slew but 77.5 ps of skew and 12.8 ps less setup slack, and was not
kept.

Hold missed by 13.1 ps at SS on the routed design before the ECO round,
and the ECO round (`flow/eco.tcl`) closed it with 73 hold buffers. Its
detailed route works over the whole die and took 1 h 4 min.

The clock-pin slew passes with 2.8 ps to spare, on a leaf of the SAD
lanes' tree. The twelve bench runs take about 27 s under `signoff`.
Sign-off runs the bench from seeds 1 to 3 only. A soak of the twelve runs
from seeds 1 to 400 (runs/bench-seed-soak.rst) found two faults of the
bench, not of the design: a scene that gave a 12-row band no frame to spare
before its lock check (18 seeds), and a ring reset that could be asserted
on the rising edge that samples it (1 seed). Both are fixed, seed 1's runs
are unchanged, and all 4,800 runs pass.
CI took 18 minutes 17 s in a dry run of fa53023 and 18 minutes 14 s in
one of 29d0df9 (each a clean clone with an empty HOME, the machine
otherwise idle), against its 20-minute aim: `make
test` now runs the sign-off checks of the sources beside the flow through
placement. Before, in series, a dry run of 94f9767 took 26 minutes while a
detailed route shared the machine.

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
| `make scan-shift`, `make xcheck` | a shift through all 16 scan chains, and the four-state reset check in Icarus |
| `make -f tb/tb.mk bench-soak SOAK_SEEDS=N` | the twelve runs from seeds 1 to N (100 by default), several at a time |
| `make mutant-traces` | the mutant survivors built by hand, with their port values compared with the design's at every clock edge of the twelve runs |

Each project check has a `-fails` target that shows it failing on a bad
input. `build/` holds every result and is rebuilt from the committed files.
