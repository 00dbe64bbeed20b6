Leaf buffers for the free-running flops
=======================================

The routed design of ``route-free-tree`` failed the sign-off clock slew
bar at 25 of 7,845 flops: 118.7 ps at TT against 60 ps. Twenty-four were
the free-running flops on one BUFx6f, whose net spanned the die (74 to
119 ps); the 25th was an edge unit flop on a BUFx12 leaf of the tree
builder (60.2 ps). Idle power stood at 14.8% of full load, 3.7 µW inside
the limit, so the fix had to pay for itself.

Trials of ``flow/cts.tcl`` on the placed database of that run, each a
full clock tree stage on 6 threads. Power comes from ``make power`` on
each trial's database (placement parasitics, TT, the bench's idle, partial
and full-load windows); slew from OpenSTA at TT on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Idle (µW)
     - Idle ratio
     - Worst free-running flop slew, TT (ps)
     - Setup WNS at SS after repair (ps)
   * - flow before
     - one BUFx6f for the 24 free-running flops
     - 235.4
     - 14.6%
     - 118.7 (routed; not read at placement)
     - +23.2
   * - p10
     - five BUFx2 leaves below it, at most 8 flops within 40 µm each
     - 238.6
     - 14.8%
     - under 45 (none listed over 45)
     - +49.3
   * - p13
     - p10, free buffer BUFx6f for BUFx12, ring_clk leaves of free
       registers BUFx6f, slew rule in the slow-stage pass
     - 237.6
     - 14.7%
     - not read
     - +22.4
   * - p14
     - p13 with the nine capture gates moved beside their buffer after
       the tree is built
     - 221.6
     - 13.8%
     - 28.4
     - +24.1

Reading
-------

- The leaves cost about 1.1 µW each of their own power and 8.5 fF more
  wire, but the flops' clock pins, now on sharper edges, took 5.3 µW less
  (35.6 to 30.3 µW). The net was +3.2 µW at placement.
- The capture gates' buffer drove 79.2 fF (42.6 µW): two of the nine
  gates sat at the left die edge and one at x = 90 µm. In p13 the gates
  were moved before the tree was built, and the tree builder put each
  gate back by its sinks; in p14 they are moved after it. The nine
  ungated gates fell from 19.8 to 15.3 µW and the ungated buffers from
  147.9 to 136.4 µW. Full load fell by 12 µW as well, since each gate's
  own wire, now long, toggles only while the gate is open.
- On a BUFx4 the ring's free-running registers read 60.5 ps at TT at
  placement; on BUFx6f (p14) 50.1 ps.
- A first version of the slow-stage slew rule (p11) counted every input
  on a tree net, tree buffers included, and resized 53 stages; setup at
  SS fell to +12.7 ps. It now counts flop clock pins only and resizes the
  edge unit's leaf and two lanes leaves (p12): the edge leaf went from
  55.7 to 52.9 ps at TT at placement, since that net is mostly wire.
- p13 and p14 lose about 25 ps of setup against p10 on the reset
  synchronizer's output into the status crossing's clock gates. The free
  buffer is smaller, so the free-running flops launch later. It matches
  the flow before.

Decision
--------

p14 is taken into ``flow/cts.tcl``. Whether the slew passes on routed
wires is decided by the next routed run.
