Split leaves for the clock slew margin
======================================

On the routed design of ``route-leaves`` the worst clock-pin slew was
59.7 ps at TT against the specification's 60 ps. The pins were the 20
flops of one SAD lanes leaf (``clkbuf_leaf_54_gclk_lanes_tree_regs``),
already on a BUFx24, so the slow-stage pass had nothing larger to give.
The same leaf read only 52.7 ps at SS on placement parasitics at the tree
stage, so the placement estimate reads low for these leaves. The ring_clk
leaves of free-running registers (BUFx6f) reached 57.5 ps at TT routed.

Trial p18 of ``flow/cts.tcl`` on the placed database of that run (clean
checkout of ca17ce6), against the flow of f670443 on the same database:

- the slow-stage slew threshold is 46 ps at SS instead of 52, with three
  passes instead of two,
- a leaf on a BUFx24 whose flops still read over the threshold has half
  its sinks moved to a copy of the buffer, split across the longer side of
  the cluster,
- the ring_clk leaves of free-running registers are BUFx8.

Slew is read by OpenSTA at SS on placement parasitics, power by ``make
power`` on the tree stage's database (TT, the bench's windows).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - f670443
     - p18
   * - Stages resized (passes)
     - 8, 5
     - 14, 10, 1
   * - Leaves split
     - 0
     - 7
   * - Worst core_clk flop slew, SS (ps)
     - 52.7 (lanes leaf, BUFx24)
     - 51.6 (status crossing leaf, BUFx12)
   * - core_clk flop pins over 45 ps at SS
     - 231
     - 45
   * - Worst ring_clk flop slew, SS (ps)
     - 66.5
     - 62.5
   * - core_clk spread at SS (ps)
     - 66.8
     - 65.4
   * - Setup / hold WNS after repair, SS (ps)
     - +55.7 / +12.1
     - +58.9 / +15.1
   * - Hold WNS after repair, FF (ps)
     - +3.1
     - +3.9
   * - Idle, TT (µW, ratio)
     - 231.1, 14.2% (ca17ce6 tree)
     - 232.0, 14.1%

The f670443 column is the tree stage of the full run of 0acddb1, whose
clock tree script is that of f670443. The idle figure in
that column is the ca17ce6 tree stage, since f670443 changed only the
early leaf gates behind closed gates.

Routed
------

The flow of 9216306 was routed by ``make signoff`` from a clean checkout,
from the same placed database and beside the run of
``route-early-lift.rst``, which has the flow before p18. Both ended with
SIGNOFF OPEN, mutants only.

.. list-table::
   :header-rows: 1

   * - Routed design
     - 0acddb1 (route-early-lift)
     - 9216306 (p18)
   * - Clock-pin slew, TT (ps)
     - 57.2
     - 55.8
   * - core_clk skew, SS / TT / FF (ps)
     - 72.4 / 52.6 / 56.0
     - 77.5 / 53.8 / 51.6
   * - Insertion at SS (ps)
     - 339.6
     - 343.7
   * - Setup at SS, func (ps)
     - +64.7
     - +51.9
   * - Hold, SS / TT / FF (ps)
     - +10.9 / +9.9 / +6.3
     - +9.9 / +10.7 / +5.5
   * - ECO hold buffers
     - 73
     - 80
   * - Idle (µW, share) and full load (µW)
     - 221.3, 14.3%, 1,547.8
     - 221.7, 14.1%, 1,568.7

In the p18 design the worst slew is on the ring's free-register leaf
(BUFx8, 55.7 ps in the finish stage's extraction), and the split lanes
leaves are below it. The lanes' latest register, which sets the
balancing ceiling, came 7 ps later at the tree stage (379.5 against
372.3 ps with derates), and the latest register routed is 4 ps later
(the band tracker's, against the vector override's). The earliest, the
edge unit's line registers and SRAM, did not move, so the skew grew by
5 ps.

Decision
--------

p18 is not kept. It gains 1.4 ps of slew margin and loses 5.1 ps of skew
margin and 12.8 ps of setup. ``flow/cts.tcl`` is back at the script of
f670443, and the final design is that of ``route-early-lift.rst``. A
later change for the slew margin should split the wire-bound leaves
without sizing more tree stages, so that the ceiling stays where it is.

Later tree-stage trials
-----------------------

Two more variants of p18 were run at the tree stage only, on the same
placed database, and are not routed and not in the flow. Both keep the
sizing threshold of 52 ps at SS and its two passes, and add a third pass
that only splits BUFx24 leaves whose flops read over 46 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - f670443
     - p20: split into two BUFx24
     - p21: split into two BUFx12
   * - Leaves split
     - 0
     - 4
     - 4
   * - Balancing ceiling, SS with derates (ps)
     - 372.3
     - 377.9
     - 376.2
   * - Worst core_clk flop slew, SS (ps)
     - 52.7 (lanes leaf)
     - 52.3 (edge leaf, BUFx16f)
     - 52.2 (edge leaf, BUFx16f)
   * - core_clk flop pins over 45 ps at SS
     - 231
     - 159
     - 158
   * - core_clk spread at SS (ps)
     - 66.8
     - 65.4
     - 65.4
   * - Setup / hold WNS after repair, SS (ps)
     - +55.7 / +12.1
     - +57.2 / +11.9
     - +56.9 / +12.1

Each split still raised the lanes' ceiling by 4 to 6 ps, with halves of
either size, and the worst pins moved to an edge unit leaf that the
sizing passes had left at BUFx16f. Neither variant is worth a routed run
as it stands.

