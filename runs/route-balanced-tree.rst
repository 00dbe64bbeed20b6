Routed design
=============

``flow/route.tcl`` and ``flow/finish.tcl`` on the clock tree of
``cts-balanced-tree`` (35d8440), with signal routing on M2 to M7, clock nets
on M5 and M6, and global-route capacity cut by 0.5 on M2, 0.3 on M3 and 0.2
above. This is the first detailed route of the full design.

Global route
------------

No overflow on any layer (M2 36% used, M3 25%, M4 20%, M5 and M6 9%), 430,756
µm of routed wire. The first attempt stopped in legalization after repair
(``DPL-0036`` on the repair buffer ``u_sad_search/wire10227``), because the
stage legalized with the default displacement. It now allows 1,000 sites and
200 rows, as the clock tree stage does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After repair
   * - Setup WNS at SS
     - -21.1 ps
     - +18.3 ps
   * - Setup TNS at SS
     - -308.2 ps
     - 0
   * - Hold WNS at SS
     - +8.7 ps
     - +15.8 ps
   * - Hold WNS at FF
     - -1.7 ps
     - +14.4 ps

Repair resized 3 cells, added 14 buffers on 7 nets with slew misses and 85
hold buffers.

Detailed route
--------------

On 6 threads the router took 1 h 43 min (9 h 38 min of CPU, 21 GB at
peak), much of it beside other runs on the machine:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0
     - 13,543 (mostly M2 end-of-line keep-out and rechecks)
   * - 1
     - 1,280
   * - 2
     - 767
   * - 3
     - 10
   * - 4 and 5 (guides tiles)
     - 2
   * - 6 (stubborn tiles)
     - 0

338,479 µm of wire and 534,662 vias remain, with no antenna violation. The
fill, GDS and extraction stage then filled every row and streamed the GDS
with the platform's layer map.

Not read here: sign-off's own timing on extracted parasitics, DRC and LVS,
which the full sign-off run reports.
