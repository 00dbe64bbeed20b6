Clean run of releases 1.0, 1.1 and 1.2
======================================

This run is one ``make signoff`` in a fresh clone with an empty build
folder and no settings on the command line, so the back end ran on its own
6 threads and sign-off with ``-j 8 --record``. It ran in two parts in the
same folder, because release 1.0's build takes about four hours and release
1.2's ECO was not yet committed when it had to start. Part 1 was ``make eco
views`` in a fresh clone of 45b1296, 19:26:05 to 23:37:43 UTC on 27
December: release 1.0 from synthesis through its ECO round to its hand-off
views, which are exactly the prerequisites of ``make signoff``. The clone
was then moved forward to eac578c (``git pull --ff-only``), which changed no
input of any of those stages (only ``scripts/power`` changed outside eco/,
runs/ and doc/, and the stages hash their inputs' content), and part 2,
``make signoff``, resumed in the same folder at 23:37:52 and found release
1.0 built. Development work, a CI dry run, and release 1.2's sign-off and
release run in the project's folder shared the machine during both parts.
Part 2 ended at 01:21:28 on 28 December with exit status 0, after 1 h 44
min, so the run took 5 h 55 min in all, of which release 1.0's build was
4 h 12 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - Release 1.0: synthesis to scan
     - 19:26 to 19:30
     -
   * - Placement, clock tree
     - to 19:47
     -
   * - Global and detailed route
     - to 22:08
     - 13,358 violations after the first pass, 0 at the end
   * - Finish and ECO round
     - to 23:32
     - 312 violations after the round's first pass, 0 at the end
   * - Views
     - to 23:38
     - end of part 1
   * - Release 1.0's sign-off, beside release 1.1's build
     - 23:38 to 00:12
     - SIGNOFF OPEN on mutants, as release-clean
   * - Release 1.1: start copy, ECO stage, finish, views, synthesis
     - 23:38 to 00:11
     - bc9ff1c6a66c, as released
   * - Release 1.1's sign-off, beside release 1.2's build
     - 00:12 to 00:48
     - SIGNOFF PASS, 28 checks passed
   * - Release 1.2: start copy, ECO stage, finish
     - 00:12 to 00:19
     - router check 0 markers in its first round, no cap
   * - Release 1.2: views, synthesis of the doubly patched copy
     - to 00:42
     -
   * - Release 1.2's sign-off, then the last scripts
     - 00:48 to 01:19, and to 01:21
     - SIGNOFF OPEN on mutants, 27 checks passed

Released checksums
------------------

``make signoff`` checked release 1.0's final database before release 1.1
was built, release 1.1's after it was built, and both again at the end
(build/signoff/released.log)::

    build/flow/final/band_detector.odb: f94662833c26, as released
    .../build/eco1/flow/final/band_detector.odb: bc9ff1c6a66c, as released

and printed::

    f94662833c26...  build/flow/final/band_detector.odb
    f94662833c26...  .../build/eco1/start/band_detector.odb
    bc9ff1c6a66c...  .../build/eco1/flow/final/band_detector.odb
    bc9ff1c6a66c...  .../build/eco2/start/band_detector.odb
    e55aa8b98d04...  .../build/eco2/flow/final/band_detector.odb

Release 1.2's final database is the same, byte for byte, as trial 3 of
runs/eco2-route.rst and the database of the sign-off runs in the project's
folder (runs/eco2-release-check.rst).

Sign-off
--------

.. code-block:: text

    SIGNOFF OPEN band_detector (not signed off): 26 passed; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_detector_eco1: 28 passed;
      not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN band_detector_eco2 (not signed off): 27 passed; open: mutants;
      not applicable: lock, antenna, rebuilt, levels, faults, record

The two open checks are the rows band_detector:mutants and
band_detector_eco2:mutants of signoff/pending (25 of 30 each). The lock
check had no lock folder beside the clone, and the record check wrote the
figures; runs/signoff.csv as written by this run equals, line for line, the
file that the project's own runs wrote, including the 18 rows of
band_detector_eco2. Release 1.2's frozen check, against its copy of
release 1.1's final database::

    PASS  frozen       6 of 6 items passed, 357 s
    PASS  goals        9 of 9 items passed, 0 s

with 1 cell added, none removed, resized or moved, and 5 nets rerouted,
the goals' own figures.

.. list-table:: Release 1.2 against release 1.1, from this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, func
     - +64.916 ps
     - +64.748 ps (release 1.0: +64.748 ps)
   * - Hold at SS, TT, FF
     - +10.912, +9.880, +9.285 ps
     - +10.912, +9.880, +9.285 ps
   * - Ring-input hold at FF, ideal driver, func and shift
     - +18.7 and +32.5 ps
     - +18.7 and +32.5 ps
   * - Clock-pin slew at TT
     - 57.2 ps
     - 57.2 ps
   * - Insertion and skew at SS (make targets)
     - 339.6 and 72.4 ps
     - 339.6 and 72.4 ps
   * - Idle and partial-load power
     - 14.1% and 54.1%
     - 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5)
   * - Liberty against the block, worst difference
     - -0.13 ps clock-to-output, -2.27 ps transition
     - -0.13 ps clock-to-output, -2.27 ps transition
   * - Wire length
     - 315,059 µm
     - 315,075 µm

Setup at SS is the one figure of release 1.1 that release 1.2 does not
keep, by 0.17 ps, for the reason given in runs/eco2-route.rst: the port
budgets count from a reference register for the mean clock arrival, and
the new wires moved the mean by less than 0.001 ps, which changed that
register. Release 1.0 read the same +64.748 ps.

Every project script passed on all three final databases: on release
1.0's, targets, scan-shift, xcheck and power; on release 1.1's, in its
copy, the same four, eco1-moved, eco1-ring-hold and eco1-liberty-compare;
on release 1.2's, in its copy, the same four, eco2-moved, eco2-ring-hold,
eco2-liberty-compare and eco2-paths. The power step ran in both copies with
the build folder inside the clone; runs/power-checkout.rst and
runs/eco2-route.rst show both copies' scripts passing with ``build/``
linked outside the checkout.

Worst paths near the new gate
-----------------------------

``make eco2-paths`` in this run, with the views' parasitics and the
functional constraints, one corner a session::

    ss eco2_fold_gate   setup    555.0 ps  u_band_finder/state[1]$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ss eco2_fold_gate   hold     128.9 ps  u_band_finder/pending$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ff eco2_fold_gate   setup    766.2 ps  u_band_finder/state[1]$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ff eco2_fold_gate   hold      57.1 ps  u_band_finder/pending$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D

The fold adds no critical path: every path through the gate keeps 555 ps
of setup at SS and 57 ps of hold at FF.

Layout picture
--------------

runs/eco2-clean.png is the placement density of this run's release 1.2
database, drawn by ``flow/image.tcl``. The new gate is too small to show at
this scale.

``doc/power.rst`` was written again from this run's release 1.2 power
results and sign-off, by ``make eco2-power-doc POWER_RUN=eco2-clean`` in
the clone, and then once more with the same inputs by the committed
``scripts/power/power_doc.tcl``, whose header line now names the target of
the release that it documents (it named eco1-power-doc for any ECO).
