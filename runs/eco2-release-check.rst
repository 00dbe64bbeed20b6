Release 1.2 sign-off in the project's folder
============================================

Release run of the committed stage
----------------------------------

``signoff run signoff/band_detector_eco2.toml --release -j 8 --out
build/signoff/eco2_release``, 03:44 to 04:18 UTC on 28 December at fcc2e10,
judged the database of the committed stage with the buffer swap (trial 4 of
runs/eco2-route.rst, d62b46d), built in the project's folder by ``make
eco2-final eco2-views`` with final sha256 13f8876925b1, the same as part 3
of the clean run eco2-clean, and the doubly patched copy of that checkout
(``make eco2-src eco2-synth``), with the lock folder beside the project.
The record check compared the figures with runs/signoff.csv as part 3 of
the clean run wrote it. Only the power document and the layout picture of
part 3, a few minutes each, shared the machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 339 s
    PASS  bench        16 of 16 items passed, 538 s
    PASS  drc          3 of 3 items passed, 1670 s
    FAIL  mutants      1 of 2 items passed, 2056 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL band_detector_eco2 (not signed off): 29 passed; failed: mutants;
      not applicable: antenna, rebuilt, levels, faults

Every check but the mutant draw passed: lock, size, structure, design,
equiv, placement, parasitics, electrical, corners, slack, grid, crossings,
frozen, lvs, bench, clocks, exceptions, constrained, sdc, coverage,
routing, macros, power, rtl, ir, gatesim, drc, goals and record. In release
mode the pending row band_detector_eco2:mutants does not hold the check
open, so the draw (25 of 30, 18 of 20 in control, as before) fails the run.
Release 1.2 is not signed off, for the mutant bar alone, and release 1.1
stays the last release with SIGNOFF PASS (runs/eco1-release-check.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-release-check)
     - Release 1.2, this run
   * - Setup at SS, func
     - +64.916 ps
     - +78.883 ps
   * - Hold at SS, TT, FF
     - +10.912, +9.880, +9.285 ps
     - +10.912, +9.880, +9.285 ps
   * - Clock-pin slew at TT
     - 57.2 ps
     - 57.2 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 11, 0, 0, 0; 24
     - 1, 0, 1, 0; 5
   * - Static IR drop
     - 1.19%
     - 1.19%

Runs on trial 3's database
--------------------------

The two runs below judged the stage before the buffer swap. They are kept
as they were recorded.

Both runs judged the database of the ECO stage as then committed (trial 3 of
runs/eco2-route.rst, cb18521), built in the project's folder by ``make
eco2-final eco2-views eco2-synth`` with final sha256 e55aa8b98d04, the
doubly patched copy with the bench of fcf4ebf, and the lock folder beside
the project. The clean run of release 1.2 shared the machine with both.

Full run with --record (trial 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/band_detector_eco2.toml -j 4 --record --out
build/signoff/eco2_full``, 22:56 to 23:54 UTC on 27 December, wrote the
first rows of band_detector_eco2 in runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 296 s
    PASS  slack        42 of 42 items passed, 571 s
    PASS  routing      5 of 5 items passed, 1453 s
    PASS  gatesim      24 of 24 items passed, 2413 s
    PASS  drc          3 of 3 items passed, 2902 s
    OPEN  mutants      1 of 2 items passed, 3476 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN band_detector_eco2 (not signed off): 28 passed; open: mutants;
      not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: size, structure, design, equiv, rtl, placement,
crossings, grid, lvs, parasitics, electrical, corners, clocks,
constrained, exceptions, sdc, power, macros, bench, coverage and ir. The
open check is the row band_detector_eco2:mutants of signoff/pending, with
the draw of runs/eco2-bench.rst (the same 25 of 30 and 18 of 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-release-check)
     - Release 1.2
   * - Setup at SS, func
     - +64.916 ps
     - +64.748 ps
   * - Hold at SS, TT, FF
     - +10.912, +9.880, +9.285 ps
     - +10.912, +9.880, +9.285 ps
   * - Clock-pin slew at TT
     - 57.2 ps
     - 57.2 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 11, 0, 0, 0; 24
     - 1, 0, 0, 0; 5
   * - Logic cells of the copy's synthesis; placed cells
     - 44,848; 53,664
     - 44,512; 53,665
   * - Utilization
     - 52.96%
     - 52.96%
   * - Static IR drop
     - 1.19%
     - 1.19%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all modules and control
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20

Release run (trial 3)
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/band_detector_eco2.toml --release -j 4 --out
build/signoff/eco2_release``, 23:56 to 00:57 UTC, on the same database and
copy, with the rows that the full run had just written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 357 s
    FAIL  mutants      1 of 2 items passed, 3611 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL band_detector_eco2 (not signed off): 29 passed; failed: mutants;
      not applicable: antenna, rebuilt, levels, faults

In release mode a pending row does not hold a check open, so the mutant
draw, the only miss, fails the run. Every other check passed, the record
check among them. Release 1.2 is therefore not signed off, for the mutant
bar alone, and release 1.1 stays the last release with SIGNOFF PASS
(runs/eco1-release-check.rst).
