Free-running clock tree
=======================

Trials of ``flow/cts.tcl`` on the placed database of the routed design
(the same database as ``cts-idle-power``), each stopped after latency
balancing, before timing repair. They follow trial p2 of
``cts-idle-power``, whose idle figure was 16.8% of full load at placement,
with 186.4 µW in the 30 buffers on the ungated clocks.

The figures below come from a script run outside the project's power
script: the same TT Liberty, placement parasitics, clocks propagated, and
the idle window's SAIF of p2 read onto each database (new clock buffers
take the clock's activity). It sums the power of every buffer between the
clock ports and the first clock gate. It is a comparison between trials,
not the project's power figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Free-running tree
     - Ungated buffers (µW)
     - Latency at SS with OCV (ps)
   * - p2
     - tree builder on the free-running net, BUFx12 cells, with a register
       tree and a gate tree side by side
     - 186.4 (from the power report)
     - 321 to 392
   * - p5
     - sinks split by region (at most 16 sinks within 40 µm), 11 BUFx4
       parts; ring_clk tree ahead of its gates in BUFx4
     - 207.8
     - 233 to 392
   * - p8
     - two parts, one BUFx4 for the 9 capture gates and one for the 24
       free-running flops, each at the centre of its sinks; ring as p5
     - 140.0
     - 318 to 393
   * - p9
     - gates and flops apart, each split to at most 16 sinks within
       120 µm (four parts); ring as p5
     - 168.9
     - 325 to 392

Reading
-------

- In p5 each part mixed capture gates, whose registers come late behind
  the gate's own tree, with free-running flops, which come early. A part
  is lifted as a whole, so the flops stayed at 233 ps and the global
  spread grew to 159 ps. The delay chains that lifted the other parts
  (about 30 BUFx2 cells at 1.4 µW each) cost more than the BUFx12 cells
  saved.
- Keeping gates and flops apart (p8, p9) lets one chain of delay cells
  lift all the free-running flops. With fewer parts, fewer chains: p8 has
  37 delay cells in the whole tree against 68 in p5.
- In p8 the slow-stage pass sized the two part buffers to BUFx8 (the
  gates, 79 fF) and BUFx6f (the flops, 48 fF). The root buffer (BUFx24,
  39 µW, 58 fF with the wire from the pin to the free buffer) is now the
  largest single item.
- The ring_clk buffers ahead of the ring's gates, at 100 MHz, fell from
  about 14 to 9 µW in BUFx4.

Decision
--------

p8 is taken into ``flow/cts.tcl``: 46 µW less than p2 in the ungated
buffers, which would bring the idle figure from 16.8% to about 14% of full
load if nothing else moved. The project's power script on the routed
design gives the figure that counts. Trials p6 and p7 (the same splits
without keeping gates and flops apart) were stopped once p5 showed the
cause.

Result in the flow
------------------

``make signoff`` from a clean checkout of 7ae38e5 built the tree of p8
(``flow/cts.tcl`` of ab238cd). From the stage's report:

.. code-block:: text

   free-running gates: 9 sinks, buffer at 47.8 80.3 um
   free-running flops: 24 sinks, buffer at 77.5 64.2 um
   balanced core_clk latency (ps)
   all                  ss       7443    317.9    393.3     75.4
   repaired ss setup wns 23.2 tns 0.0 hold wns 11.0 tns 0.0
   repaired ff setup wns 278.0 tns 0.0 hold wns 2.6 tns 0.0

``make power`` on that CTS database (placement parasitics, TT), run from a
working copy whose testbench had edits under way, which its report notes;
the figure on the routed design comes from the clean checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - p2 (µW)
     - flow, p8 (µW)
     - Ratio
     - Limit
   * - Idle
     - 271.4
     - 235.4
     - 14.6%
     - 15%
   * - Partial load
     - 897.3
     - 874.2
     - 54.2%
     - 60%
   * - Full load
     - 1,619.7
     - 1,612.3
     - 100%
     -

The 25 buffers on the ungated clocks take 140.3 µW at idle. The margin to
the idle limit is 6 µW at placement, so the figure on the routed design
decides.
