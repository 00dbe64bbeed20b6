Routed design with the small free-running tree
==============================================

``make signoff`` from a clean checkout of 7ae38e5 (ECO and later stages at
9f6dc95, whose changes touch only the ECO stage, the testbench and the
records): synthesis, floorplan, power grid, scan, placement, the clock tree
of ``cts-free-tree`` (p8), routing with 10% of slew and capacitance kept in
hand by ``repair_design``, fill and GDS, the ECO round and the views. It
replaces the routed design of ``route-balanced-tree``, whose free-running
tree put idle power at 28.8% of full load.

Global route
------------

No overflow on any layer (M2 36% used, M3 25%, M4 20%, M5 9%, M6 9%),
430,698 µm of routed wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After repair
   * - Setup WNS at SS
     - +1.0 ps
     - +18.3 ps
   * - Hold WNS at SS
     - -3.2 ps
     - +15.4 ps
   * - Hold WNS at FF
     - +2.3 ps
     - +14.6 ps

Repair resized 6 cells, added 14 buffers on 6 nets for slew and
capacitance, and added 191 hold buffers.

Detailed route
--------------

On 6 threads the router took 1 h 30 min (8 h 33 min of CPU, 21.5 GB at
peak). Violations after each iteration: 13,441, 1,363, 728, 14, 2, 2 and
0. 339,238 µm of wire and 536,131 vias remain, with no antenna violation.

Power on the routed design
--------------------------

``make power`` on the finished database (extracted, TT), before the ECO
round:

.. code-block:: text

   Figure           Power uW    Ratio    Limit  Result
   Idle                226.9    14.8%      15%  PASS
   Partial load        833.3    54.2%      60%  PASS
   Full load          1537.1   100.0%
     buffers on the ungated clocks, 25                       133.8

Against ``route-balanced-tree`` (520.1, 1,118.0 and 1,807.9 µW), the idle
figure fell by 293 µW. Idle passes by 3.7 µW only.

ECO round
---------

The ECO stage read the extracted design (SS setup +64.2 ps, SS hold +3.5,
FF hold -1.7 with -2.7 ps in all), found 35 hold endpoints within its
10 ps margin and added 6 hold buffers. Its detailed route then worked
over the whole die: 258 violations after the first iteration, 216 after
the second, and the third stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sad_search/pipe_value\[5\]$_DFFE_PP_/SE does not have access point

``make signoff`` stopped there. The stage now keeps one site clear on each
side of the cells it adds or resizes, and on that error tears up every
signal net within 3 µm of them and routes once more (e330202). A second
round with those changes, on a copy of the finished database, changed 24
cells (6 hold buffers, the rest resized) and stopped with the same DRT-1231
on the same pin, so the padding is not the cure. Its retry, with 3,340 nets
near the changed cells torn up, was still routing when this record was
written. Whether that flop is one of the resized cells has not been checked;
if it is, a resized master with no access point at that place would explain
the error.

Sign-off
--------

The full ``signoff run`` was started by hand on the routed design before
the ECO round, in the clean checkout, with ``--record``: SIGNOFF FAIL, 22
checks passed (lock, size, structure, design, placement, crossings, grid,
equiv, bench, parasitics, corners, coverage, lvs, exceptions, constrained,
sdc, macros, routing, power, ir 1.20%, gatesim 24 of 24, goals).

- slack: setup met in both modes at every corner (+64.2 ps at SS); hold
  -1.1 ps at FF at two endpoints, ring_in_data[3] to the ring's
  configuration register.
- clocks: clock-pin slew 118.7 ps at TT against 60 ps at 25 flops, the
  free-running flops on one BUFx6f (p8 of ``cts-free-tree``). The earlier
  tree had met this bar with 30 BUFx12 cells on the free-running net.
- drc and electrical: no violation. Both failed only because their
  pending rows no longer had anything to cover. The rows are removed.
- rtl and mutants: as before (62 registers through merged or recoded
  registers, 25 of 30 mutants).

The project's scripts on the same database all passed: insertion 338.3,
267.6 and 229.1 ps and skew 69.3, 60.3 and 59.5 ps at SS, TT and FF; SLVT
0%; gated flops 99.3%; utilization 53.1%; 16 scan chains shifted; no
control output unknown after reset; idle 14.8% and partial load 54.2%.

Not done: the ECO round on this design, and a sign-off run after it.
