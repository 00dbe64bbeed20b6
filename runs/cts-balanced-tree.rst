Balanced clock tree
===================

``flow/cts.tcl`` as of this record, on the placed database of 131c9a3
(ports buffered, no blockage at the clock pin). It replaces the first tree
(``cts-first-tree``), whose builder put every clock gate on one H-tree and
reached 437 to 546 ps at SS.

Structure
---------

The tree is built in these steps:

#. A BUFx24 at the ``core_clk`` pin drives the six root gates, now
   ICGx8DC, and a second BUFx24 that carries the free-running sinks. No
   tree buffer stands between the pin and a root gate.
#. Each root gate drives one BUFx24 beside it, which drives the wire to
   the centre of its group. Driven by the gate itself, that wire cost
   119 ps at SS in an earlier trial.
#. Leaf gates drive their registers with no tree. A gate with more than 16
   sinks, or with sinks spread over more than 40 µm, is cloned by region
   (76 gates, 128 copies), and a gate with more than 8 sinks is ICGx8DC.
#. OpenROAD's tree builder builds one tree on the free-running net and one
   on each root gate's buffered net, with clock wires estimated on M5 and
   BUFx12 leaves.
#. Each SRAM clock pin (25 fF) gets a BUFx12 beside it. Two that came later
   than the lanes' latest register were moved one tree level up.
#. The SAD lanes hold 4,676 of the 7,443 core_clk registers and set the
   insertion delay. Inside each group, and then between the groups, every
   branch gets a chain of BUFx4 delay cells until its latest register meets
   its siblings' latest, but never later than the lanes' latest register
   (29 delay cells).

Latency
-------

Estimated from placement, with the SDC's 5% OCV derate, at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Tree as built (ps)
     - Balanced (ps)
   * - SAD lanes
     - 4,676
     - 344 to 369
     - 333 to 358
   * - edge unit and band finder
     - 1,042
     - 282 to 389
     - 325 to 383
   * - free-running
     - 397
     - 211 to 278
     - 347 to 370
   * - search
     - 628
     - 247 to 283
     - 347 to 371
   * - transfer
     - 328
     - 240 to 287
     - 355 to 374
   * - profile
     - 277
     - 256 to 328
     - 337 to 372
   * - override
     - 87
     - 199 to 217
     - 348 to 360
   * - SRAM clock pins
     - 8
     - 298 to 404
     - 314 to 380
   * - all
     - 7,443
     - 199 to 404 (spread 205)
     - 314 to 383 (spread 69)

At FF the balanced tree spans 176 to 221 ps (spread 44). The nominal
figures, which the target scripts report, are in the README.

Repair
------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - Setup WNS at SS
     - +14.4 ps
     - +5.3 ps
   * - Hold WNS at SS
     - -312.3 ps
     - +15.5 ps
   * - Hold WNS at FF
     - -313.6 ps
     - +2.3 ps
   * - Hold TNS at FF
     - -198.3 ns
     - 0
   * - Hold buffers
     -
     - 5,302, and 4 HB4xp67 added by hand on ring inputs
   * - Cell and macro area
     -
     - 16,352 µm² (53% of the core)

Failed attempts on the way
--------------------------

* Per-leaf balancing, with delay chains ahead of every early leaf net, added
  3,293 delay cells, which the legalizer displaced, and lifted the tree to
  542 to 685 ps.
* Trees on every leaf gate's net (95 nets, no cloning) gave 261 to 485 ps,
  with up to 93 ps in a single ICGx4DC driving its tree's root.
* Moving every late branch one tree level up (71 branches) overloaded the
  upper nets and raised the edge group to 541 ps.
* Larger sink clusters (30 within 50 µm) and ``-distance_between_buffers 50``
  made the lanes tree 5 to 15 ps slower.
* With the reset pins bounded at 1 ns in the flow constraints, the
  synchronous resets that test_mode routes past the synchronizers held back
  hold repair on the ring (RSZ-0064 after 193 buffers, -180 ps left at FF).
  The bound is now the shift period (10 ns) in the flow constraints and in
  shift mode, and func keeps 1 ns on the synchronizers. Repair then closed
  hold itself, and only four ring inputs needed padding.

Not checked here: extracted parasitics, the slew at each clock pin, and
sign-off's own clock checks.
