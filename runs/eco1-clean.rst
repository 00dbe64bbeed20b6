Clean run of releases 1.0 and 1.1
=================================

This run is ``make signoff`` in a fresh clone with an empty build folder,
on 6 threads for the back end and ``-j 8`` for sign-off. It builds release
1.0 from synthesis and runs its sign-off, and builds release 1.1's ECO on a
copy of release 1.0's final database and runs that sign-off, with the
project's scripts on both final databases. It ran in one folder in three
parts, because the ECO stage changed while release 1.0 was being built.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time
     - What it did
   * - 1
     - b64049d
     - 04:50 to 08:49
     - Synthesis to views of release 1.0, from an empty build folder. The
       final database was written at 08:39 and the views at 08:44, while
       ECO trials shared the machine. It was stopped at the start of the
       release 1.0 sign-off, because that commit's ``make signoff`` did not
       build release 1.1.
   * - 2
     - d883695
     - 08:49 to 09:32
     - ``make signoff`` again: release 1.0's stages were up to date, and it
       ran release 1.0's sign-off beside the first version of the ECO stage.
       It was stopped when trial 2 of runs/eco1-route.rst showed that
       version's routing violations.
   * - 3
     - 3a11b44
     - 09:32 to 10:57
     - ``make signoff`` again, with the committed ECO stage. Release 1.0's
       stages were up to date. At 09:48, before release 1.1's sign-off
       began, the clone was brought to 6233115, which changed only
       signoff/pending and documents.

Release 1.0
-----------

Part 1 wrote release 1.0's final database with sha256 f94662833c26, the
same as release-clean's, in 3 h 48 min from an empty build folder. Part 3
found every stage of release 1.0 up to date and ran its sign-off::

    OPEN  mutants      1 of 2 items passed, 2563 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN band_detector (not signed off): 26 passed; open: mutants

These are release-clean's verdict and figures, and every project script
passed on its final database (targets, scan-shift, xcheck and power). After
release 1.1 was built and signed off, ``make signoff`` printed::

    f94662833c2618c07febe09fdd00695e30a98acc65f2109c18893ba61bb01d14  build/flow/final/band_detector.odb
    f94662833c2618c07febe09fdd00695e30a98acc65f2109c18893ba61bb01d14  .../build/eco1/start/band_detector.odb
    f91bdf66ac391637afc4b641ab1e7ff48d9ac1b7e34e7108975aa4593e0ded43  .../build/eco1/flow/final/band_detector.odb

so release 1.0's final database kept its checksum (finding E2).

Release 1.1
-----------

Part 3 built release 1.1 beside release 1.0's sign-off: the ECO stage,
fill and GDS, the views with ``eco/liberty.tcl``, and the patched copy's
synthesis, which was up to date. The final database has the same sha256
(f91bdf66ac39) as trial 5 of runs/eco1-route.rst. Its sign-off::

    PASS  frozen       6 of 6 items passed
    OPEN  routing      4 of 5 items passed
            fail rules/Corner_Spacing/M3: 2 ... eco1_count_pending and net3866 at 26.739 76.201 um,
            net5866 and u_band_tracker/_0279_ at 57.519 76.877 um
    OPEN  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 ... at (57.52, 76.88)
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN band_detector_eco1 (not signed off): 26 passed; open: routing, drc

The two open checks are the rows band_detector_eco1:routing and :drc of
signoff/pending. The mutant draw caught 26 of 30 and 18 of 20 in control.

.. list-table:: Release 1.1 against release 1.0, from this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func
     - +64.7 ps
     - +64.9 ps
   * - Hold at SS, TT, FF
     - +10.9, +9.9, +6.3 ps
     - +10.9, +9.9, +9.3 ps
   * - Ring-input hold at FF, ideal driver, func and shift
     - -0.2 ps (runs/eco1-findings.rst)
     - +29.9 and +45.2 ps
   * - Clock-pin slew at TT
     - 57.2 ps
     - 57.4 ps
   * - Insertion and skew at SS (make targets)
     - 339.6 and 72.4 ps
     - 339.6 and 72.4 ps
   * - Cells added, removed, resized, moved; nets routed
     - 
     - 11, 0, 0, 0; 24
   * - Idle and partial-load power
     - 14.1% and 54.1%
     - 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5)
   * - Liberty against the block at SS, worst difference
     - +31.25 ps clock-to-output (m_mv)
     - -0.11 ps clock-to-output (ring_out_data[4]), -2.27 ps transition (scan_out[15])

Every project script passed on release 1.1's final database in the patched
copy: targets, scan-shift (16 chains, 7,863 flops), xcheck and power, and
from ``eco/``: eco1-moved (11 cells added and 13 base nets routed again, no
clock net), eco1-ring-hold and eco1-liberty-compare. The part took 1 h 25
min, with both sign-off runs on 8 threads and an ECO trial and a CI dry run
on the machine beside it.

Worst paths near the ECO's cells
--------------------------------

The new table-write hold path runs from the tracker's count flops through
eco1_count_gate and eco1_hold_gate into band_finder's state logic. In the
ECO stage's own timing (func, extracted, reports/eco1_paths.rpt) the
worst hold path at FF through eco1_count_gate runs from
u_band_tracker/update_pending to u_band_finder/state[2] with 76.1 ps of
slack, and the worst setup path at SS through eco1_hold_gate from the
search's busy flag to the clock gate u_band_finder/_4513_ with 245.4 ps.
(This paragraph first called the 76.1 ps a setup slack at SS; the
report's second path is the hold path at FF.) The ring
inputs' worst hold at FF is +29.9 ps with an ideal driver at
ring_in_data[1], through eco1_ring_data1. The worst setup of the design is
still at m_mv_tdata[3] (+64.9 ps), away from every new cell.

Layout picture
--------------

runs/eco1-clean.png is the placement density of this database (made from
trial 5's, which has the same sha256). The eleven new cells are too small to
show at this scale.

``doc/power.rst`` was written again afterwards in the same folder by
``make eco1-power-doc POWER_RUN=eco1-clean`` (at 02267eb), from this run's
power results and sign-off.
