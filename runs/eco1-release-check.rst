Release bars on release 1.1
===========================

Release run of the committed stage
----------------------------------

``signoff run signoff/band_detector_eco1.toml --release -j 4 --out
build/signoff/eco1_release`` was run once on the committed ECO stage, in
the project's own folder at 6b96a09 (documents of 15bf7be came in while it
ran), on release 1.1's final database with sha256 bc9ff1c6a66c, the same
as trial 9 of runs/eco1-route.rst and as the clean run eco1-clean2's. That
database was built in the folder by ``make eco1-final eco1-views
eco1-synth`` from release 1.0's final database (f94662833c26). The run took
from 17:05:48 to 18:06:20 UTC on 27 December, on 4 jobs while the clean run
eco1-clean2 shared the machine. In release mode nothing may stand open, and
signoff/pending no longer lists a row of band_detector_eco1. The record
check compared the run's figures with runs/signoff.csv as it stood in the
folder, whose band_detector_eco1 rows were still those of eco1-clean::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  routing      5 of 5 items passed, 1373 s
    PASS  slack        42 of 42 items passed, 1391 s
    PASS  bench        16 of 16 items passed, 1688 s
    PASS  clocks       16 of 16 items passed, 1928 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  mutants      2 of 2 items passed, 3622 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS band_detector_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed (30)
     - lock, size, structure, design, placement, crossings, frozen, equiv,
       lvs, grid, routing, rtl, electrical, parasitics, corners, slack,
       bench, macros, coverage, exceptions, constrained, clocks, sdc, power,
       ir, gatesim, drc, mutants (26 of 30, 18 of 20 in control), goals
       (die area and the ECO's size: 11 cells added, none removed, resized
       or moved, 24 nets routed), record
   * - Not applicable
     - antenna (the kit has no antenna rules), rebuilt, levels, faults

Release 1.1 meets the release bars. Its figures: setup at SS +64.916 ps,
hold +10.912 ps at SS, +9.880 at TT and +9.285 at FF, clock-pin slew 57.2 ps
at TT, sign-off's skew 69.763 ps, 0 router and 0 DRC violations.

Earlier release run (first committed stage)
--------------------------------------------

``signoff run signoff/band_detector_eco1.toml --release -j 8`` was run once,
in the folder of the clean run eco1-clean after it ended, on release 1.1's
final database (sha256 f91bdf66ac39). It started at checkout 6233115, and
the clone was brought to 02267eb while it ran, which changed the power
scripts, documents and runs/signoff.csv, whose figures are those that the
clean run had recorded in that folder. In release mode
nothing may stand open, so the rows of signoff/pending no longer turn a
failure into OPEN. The run took 44 minutes. The clone lies outside the
project's usual place, so the lock check had nothing to compare there; the
lock passes in the project itself.

::

    FAIL  routing      4 of 5 items passed, 1453 s
            fail rules/Corner_Spacing/M3: 2 ... eco1_count_pending and net3866 at 26.739 76.201 um,
            net5866 and u_band_tracker/_0279_ at 57.519 76.877 um
    FAIL  drc          3 of 4 items passed, 1752 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (57.52, 76.88)
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL band_detector_eco1 (not signed off): 27 passed; failed: routing, drc;
      not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed (27)
     - size, structure, design, equiv, placement, parasitics, bench,
       electrical, slack, corners, grid, crossings, frozen, coverage,
       constrained, clocks, exceptions, sdc, lvs, rtl, power, gatesim, ir,
       macros, mutants, goals (die area and the ECO's size), record
   * - Failed (2)
     - routing and drc, on the two corner-spacing violations of the ECO's
       routing (runs/eco1-route.rst)
   * - Not applicable
     - lock (no lock folder beside the clone), antenna (the kit has no
       antenna rules), rebuilt, levels, faults

Release 1.1 fails the release bars on the ECO's routing alone. Release
1.0 failed them on the mutant bar alone (runs/release-check.rst), which
release 1.1 passes.
