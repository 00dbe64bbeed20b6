Release bars on the final database
==================================

``signoff run signoff/band_detector.toml -j 4 --release`` was run once on
the final database of route-early-lift, from a clean checkout of ef0474a
with that run's build folder copied in (sign-off's output removed first).
In release mode nothing may stand open, so the pending list no longer turns
a failure into OPEN. The run took 68 minutes while two full layout runs
shared the machine.

::

    FAIL  mutants      1 of 2 items passed, 4062 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL band_detector (not signed off): 27 passed; failed: mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed (27)
     - size, structure, design, equiv, placement, grid, lvs, crossings,
       rtl, coverage, electrical, parasitics, slack, corners, routing,
       bench, macros, constrained, clocks, exceptions, sdc, power, gatesim,
       ir, drc, goals (the die area of 32,264 µm² against at most 32,265),
       record
   * - Failed (1)
     - mutants, 25 of 30 caught with 26 needed
   * - Not applicable
     - lock (the copy lies outside the project's checkout; ``signoff lock``
       passes in the checkout), frozen, antenna (the kit has no antenna
       rules), rebuilt (no view is committed), levels, faults

The mutant bar is the only release bar that the database misses, and it is
the item open in ``signoff/pending``. No other check failed, so the release
needs no further work on the layout. The clean run of the same flow from an
empty build folder writes the same synthesized netlist, placed database and
clock tree database, byte for byte, as route-early-lift.
