Routed design with the early leaf gates lifted
==============================================

The routed design of ``route-leaves`` missed the core_clk skew target at
SS: 91.0 ps against 80 ps. The profile accumulator's address registers,
behind one leaf gate, came about 90 ps before the latest register, because
the tree stage lifted each branch by its latest register only. f670443
gives a leaf gate delay buffers when all its registers come more than
55 ps before the balancing ceiling (one gate in this design).

This run is ``make signoff`` from a clean checkout of 0acddb1 (flow of
f670443), with no manual step, starting at the clock tree stage from the
placed database of ``route-leaves`` (same inputs, so synthesis to
placement were not redone). The back end ran on 6 threads while a second
full run shared the machine.

Stages
------

- Clock tree: SS spread 66.8 ps with OCV derates (91.3 before), setup
  +55.7 ps and hold +12.1 ps at SS, +3.1 ps at FF after repair.
- Global route and repair: overflow 0, setup +29.0 ps at SS, hold
  +14.3 ps at SS and +14.7 ps at FF after repair and 14 ring padding cells.
- Detailed route: 1 h 41 min, 13,358 violations after the first pass and
  0 after the seventh, no router marker, no antenna violation.
- ECO round on the extracted wires: hold was -13.1 ps at SS (-120.7 ps
  total) and -5.3 ps at FF, again on scan inputs. 73 hold buffers, 146
  nets rerouted in 1 h 4 min (312, 194, 193, 6, 0 violations), then
  +10.9 ps at SS and +9.3 ps at FF. The router met no DRT-1231.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-leaves (ca17ce6)
     - This run (0acddb1)
   * - core_clk skew, SS / TT / FF (ps)
     - 91.0 / 70.3 / 69.2
     - 72.4 / 52.6 / 56.0
   * - Insertion, SS / TT / FF (ps)
     - 340.0 / 255.7 / 219.0
     - 339.6 / 254.7 / 218.6
   * - Clock-pin slew, TT (ps)
     - 59.7
     - 57.2
   * - Setup at SS, func (ps)
     - +65.2
     - +64.7
   * - Hold, SS / TT / FF (ps)
     - +10.4 / +10.2 / +9.5
     - +10.9 / +9.9 / +6.3
   * - Placed cells
     - 53,656
     - 53,653
   * - Idle, TT (µW, share of full load)
     - 221.4, 14.3%
     - 221.3, 14.3%
   * - Partial load (µW, share)
     - 838.9, 54.2%
     - 838.2, 54.2%
   * - IR drop
     - 1.20%
     - 1.19%
   * - Sign-off verdict
     - OPEN, mutants only
     - OPEN, mutants only

Skew and insertion come from ``make targets`` (extracted, without OCV
derates), the rest from the full ``signoff run`` and ``make power``. The
earliest pins are now the edge unit's line registers and its SRAM (about
267 to 271 ps at SS), the latest the vector override's output registers
(339.6 ps). Sign-off's own clock skew figure, which is not a check, read
69.8 ps.

The clock slew improved by 2.5 ps with no change aimed at it. The worst
pins are still those of the lanes leaf ``clkbuf_leaf_54`` (57.2 ps in the
finish stage's extraction too), so the margin depends on how that leaf
routes.

Decision
--------

This is the final design. The skew row leaves the pending list, and
mutants remain the only open check. The second run, of the tree trial
p18, is recorded in ``cts-slew-split.rst``.

Repeat at 5413a6c
-----------------

``make signoff`` from a clean checkout of 5413a6c (the flow unchanged; the
commits since add the mutant port traces, the CI change, documents and a
pending row), with this run's build folder copied in, found every stage's
inputs unchanged and ran only sign-off and the project's scripts, in 37
minutes. It gave SIGNOFF OPEN with 26 checks
passed and only mutants open, every script passed, and runs/signoff.csv came
out equal to this run's.

Repeat at 881199c
-----------------

After the bench's two fixes (bench-seed-soak), ``make signoff`` ran again
the same way from a clean checkout of 881199c, in 31 minutes: SIGNOFF OPEN
with 26 checks passed and only mutants open (25 of 30, the same five
survivors), gatesim 24 of 24 with the changed bench, every script passed,
and runs/signoff.csv came out equal to this run's.
