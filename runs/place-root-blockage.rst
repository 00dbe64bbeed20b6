Clock root blockage
===================

The first clock trees of this round failed legalization at the clock pin
(``DPL-0036`` on two root buffers of the lanes tree), because the root gates,
their enable flops, the root buffers and every tree's first buffer compete
for the rows at the pin with the logic placed there. The trial kept a
32 x 12 µm placement blockage at the pin during global placement, removed
after it, and moved the ``clock_control`` cells into the gap.

Result
------

Setup at SS with ideal clocks, after placement and repair_design, on the
RTL of 31171ac (both runs also buffer every port):

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - Worst endpoint
   * - without the blockage
     - +73.8
     - ``u_sad_search/tree[1].left_out[3]``
   * - with the blockage
     - -1,148.9
     - ``u_vector_override/span_last[31]``

With the blockage, the paths from the band finder's slot table into the
override's block-row ranges cross the die through chains of repair buffers
(``wire4881``, ``wire4880``, ``load_slew3945`` and others), and gates such as
``u_vector_override/_3194_`` (AND2x2, 194 ps) drive long wires. Timing-driven
global placement does not recover from the hole in the middle of the south
rows, where these paths pass.

Decision
--------

The blockage was dropped. The clock cells at the pin are legalized with a
displacement of up to 1,000 sites and 200 rows in ``flow/cts.tcl``, which
placed them within about 45 µm. No later run moves logic away from the clock
pin.
