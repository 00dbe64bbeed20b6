Idle power of the balanced tree
===============================

The three power figures were read on the balanced tree of
``cts-balanced-tree`` (CTS database of 35d8440) with ``make power
POWER_DB=...``: placement parasitics, the tree propagated, TT. Idle had been
11.8% of full load on the synthesized netlist, where the clock is ideal.

.. list-table::
   :header-rows: 1

   * - Database
     - Idle (µW)
     - Partial load (µW)
     - Full load (µW)
     - Idle ratio
     - Partial ratio
   * - placed, ideal clocks
     - 181.0
     - 941.0
     - 1,721.3
     - 10.5%
     - 54.7%
   * - balanced tree of 35d8440
     - 545.2
     - 1,164.2
     - 1,876.7
     - 29.1%
     - 62.0%

The report puts 435 µW of the idle figure in 52 buffers on the free-running
trunk. Cloning by region had spread the 9 leaf gates of that net into 49
copies across the die, so the tree that reaches them runs in idle, and the
root-level delay chains stood ahead of the root gates, where they also never
stop.

Fix
---

In the following trials only ``flow/cts.tcl`` changed, each on the same
placed database, up to the balanced tree (placement estimate):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latency at SS with OCV (ps)
     - Idle
     - Partial load
   * - p1
     - gates on the free-running net keep one copy and get a tree of their
       own behind them; a root gate's delay chain moves behind the gate
     - 318 to 392
     - 280.0 µW, 17.2%
     - 906.4 µW, 55.6%
   * - p2
     - p1, with the free-running net on a BUFx12 and delay chains of BUFx2
     - 321 to 392
     - 271.4 µW, 16.8%
     - 897.3 µW, 55.4%

In p2 the buffers on the ungated clocks (30, both clocks) still take
186.4 µW of the 271.4 µW, against a limit of about 243 µW. The free-running
sinks (the stream valid flops, the enable flops beside the root gates and
the synchronizer stages) lie far apart, so their tree spans the die with
BUFx12 cells. A trial that built that tree from BUFx2 to BUFx6f cells
stopped in the tree builder's characterization (``CTS-0065``, normalized
values out of range).

The routed design of this round was built before these trials, with the
tree of ``cts-balanced-tree``. Its idle figure is the one in the README.

Not checked here: routing and extraction of the p1 and p2 trees, and their
setup and hold after repair.
