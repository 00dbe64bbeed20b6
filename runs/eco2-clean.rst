Clean run of releases 1.0, 1.1 and 1.2
======================================

This run is one ``make signoff`` in a fresh clone with an empty build
folder and no settings on the command line, so the back end ran on its own
6 threads and sign-off with ``-j 8 --record``. It ran in three parts in the
same folder, because release 1.0's build takes about four hours and release
1.2's ECO was not yet committed when it had to start, and because release
1.2's stage changed after part 2 (part 3 below). Part 1 was ``make eco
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
min, so parts 1 and 2 took 5 h 55 min, of which release 1.0's build was
4 h 12 min.

Part 3 resumed in the same folder after release 1.2's stage gained the
swap of m_mv_tdata[3]'s first buffer (trial 4 of runs/eco2-route.rst). The
clone's two files that part 2's ``make signoff`` had written
(``runs/signoff.csv`` and ``doc/power.rst``) were set back and kept aside,
with part 2's logs and reports, and the clone was moved forward to d62b46d
(``git pull``). ``make signoff`` ran again from 02:06:19 to 03:43:17 UTC on
28 December, 1 h 37 min, with exit status 0, on an otherwise idle machine
but for a sign-off with ``--only`` on trial 4's database in the project's
folder (02:28 to 03:05) and two short probes. Releases 1.0 and 1.1 were not
built again, since no input of their stages changed, and both were checked
against their released checksums; their sign-offs ran again. Release 1.2's
stage, views and sign-off ran again. The figures below for releases 1.0
and 1.1 are part 3's, and equal part 2's; those of release 1.2 are part
3's.

In part 3, ``eco1-scripts`` and the release 1.2 build, which ``make
signoff`` runs side by side, checked release 1.0's floorplan stamp at the
same moment through one temporary file. One read the other's half-written
hash and both ran the floorplan again (``floorplan: inputs changed``, and
one ``mv: cannot stat .../floorplan.hash.new``). The floorplan database
came out the same, so no later stage of release 1.0 ran again, and both
released checksums held at the end. The stamp rules now write each make's
hash to a file of its own (63dcee6, after this run); four makes of
``eco2-final`` at once in the project's folder then found every stamp
unchanged.

After part 3, release 1.2's stage changed again: each routing round and
its check now run in sessions of their own (runs/eco2-route.rst, "Routing
rounds in sessions of their own"). That changes the stage's stamp, so a
clean run at the landed commit would run the stage again; rebuilt so in the
project's folder, it found no marker on a routed net in round 1 and wrote
the same final database, 13f8876925b1, as part 3. No part of this clean run
was made with that script.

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
     - SIGNOFF OPEN on mutants, 27 checks passed; end of part 2
   * - Part 3: release 1.0's sign-off, beside its scripts
     - 02:06 to 02:36
     - SIGNOFF OPEN on mutants, as in part 2
   * - Release 1.1's sign-off, beside release 1.2's build
     - 02:36 to 03:08
     - SIGNOFF PASS, 28 checks passed
   * - Release 1.2: ECO stage with the buffer swap, finish
     - 02:37 to 02:43
     - router check 0 markers in its first round, no cap
   * - Release 1.2: views
     - to 03:01
     -
   * - Release 1.2's sign-off, then the last scripts
     - 03:08 to 03:40, and to 03:43
     - SIGNOFF OPEN on mutants, 27 checks passed

Released checksums
------------------

In each part, ``make signoff`` checked release 1.0's final database before
release 1.1 was built, release 1.1's after it was built, and both again at
the end (build/signoff/released.log). Part 3's::

    build/flow/final/band_detector.odb: f94662833c26, as released
    .../build/eco1/flow/final/band_detector.odb: bc9ff1c6a66c, as released

and printed::

    f94662833c26...  build/flow/final/band_detector.odb
    f94662833c26...  .../build/eco1/start/band_detector.odb
    bc9ff1c6a66c...  .../build/eco1/flow/final/band_detector.odb
    bc9ff1c6a66c...  .../build/eco2/start/band_detector.odb
    13f8876925b1...  .../build/eco2/flow/final/band_detector.odb

Release 1.2's final database is the same, byte for byte, as trial 4 of
runs/eco2-route.rst and the database of the release run in the project's
folder (runs/eco2-release-check.rst). Part 2 had built e55aa8b98d04, the
same as trial 3, from the stage without the swap.

Sign-off
--------

Part 3:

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
figures. runs/signoff.csv as part 3 wrote it differs from the one that part
2 wrote in one row, band_detector_eco2 setup_slack_ns (0.078883 for
0.064748), and that file is the one committed. Release 1.2's frozen check,
against its copy of release 1.1's final database::

    PASS  frozen       6 of 6 items passed, 298 s
    PASS  goals        9 of 9 items passed, 0 s

with 1 cell added, none removed, 1 resized (u_vector_override/place2477,
BUFx3 RVT to LVT in place), none moved, and 5 nets rerouted, the goals' own
figures. ``make eco2-moved`` reads the same from the start's and the final
DEF: "cells added 2, removed 8, resized 1, moved 0; nets added 1, rerouted
4 (0 clock), supply nets changed 0", where the added and removed cells
beyond the gate are fillers.

.. list-table:: Release 1.2 against release 1.1, from this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, func
     - +64.916 ps (m_mv_tdata[3])
     - +78.883 ps (m_mv_tdata[14]; part 2 without the swap: +64.748 ps)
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

Release 1.2 keeps every margin of release 1.1. Part 2, without the swap,
read setup at SS 0.17 ps below release 1.1's, because the port budgets
count from a reference register for the mean clock arrival and the new
wires moved the mean by less than 0.001 ps, which changed that register
(runs/eco2-route.rst). The swap makes the path of m_mv_tdata[3] 23.5 ps
faster at SS, so the worst path is now m_mv_tdata[14], which the ECO does
not touch. The power figures are the same to 0.1 µW as part 2's.

Every project script passed on all three final databases in part 3: on
release 1.0's, targets, scan-shift, xcheck and power; on release 1.1's, in
its copy, the same four, eco1-moved, eco1-ring-hold and
eco1-liberty-compare; on release 1.2's, in its copy, the same four,
eco2-moved, eco2-ring-hold, eco2-liberty-compare and eco2-paths. The power step ran in both copies with
the build folder inside the clone; runs/power-checkout.rst and
runs/eco2-route.rst show both copies' scripts passing with ``build/``
linked outside the checkout.

Worst paths near the new gate and the resized buffer
----------------------------------------------------

``make eco2-paths`` in part 3, with the views' parasitics and the
functional constraints, one corner a session::

    ss eco2_fold_gate   setup    555.0 ps  u_band_finder/state[1]$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ss eco2_fold_gate   hold     128.9 ps  u_band_finder/pending$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ss u_vector_override/place2477 setup     88.2 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]
    ss u_vector_override/place2477 hold     273.4 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]
    ff eco2_fold_gate   setup    766.2 ps  u_band_finder/state[1]$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ff eco2_fold_gate   hold      57.1 ps  u_band_finder/pending$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ff u_vector_override/place2477 setup    252.0 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]
    ff u_vector_override/place2477 hold     134.5 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]

The fold adds no critical path: every path through the gate keeps 555 ps
of setup at SS and 57 ps of hold at FF, as in part 2. The swapped buffer's
output keeps 134.5 ps of hold at FF (139.0 ps before the swap).

Layout picture
--------------

runs/eco2-clean.png is the placement density of this run's release 1.2
database, drawn by ``flow/image.tcl``. Drawn again from part 3's database,
it came out the same file, byte for byte, since no cell moved. The new gate
is too small to show at this scale.

``doc/power.rst`` was written again from part 3's release 1.2 power
results and sign-off, by ``make eco2-power-doc POWER_RUN=eco2-clean`` in
the clone. Only the database's checksum and the checkout changed in it.
(After part 2 it had been written once more with the same inputs by the
committed ``scripts/power/power_doc.tcl``, whose header line names the
target of the release that it documents.)
