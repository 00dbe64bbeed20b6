Clean run of releases 1.0 and 1.1, second
=========================================

This run is one ``make signoff`` in a fresh clone of 6b96a09 with an empty
build folder and no settings on the command line, so the back end ran on
its own 6 threads and sign-off with ``-j 8 --record``. It built release 1.0
from synthesis and ran its sign-off, built release 1.1's ECO on a copy of
release 1.0's final database and ran that sign-off, and ran the project's
scripts on both final databases. It ran in one part, from 13:28:53 to
18:29:26 UTC on 27 December. A CI dry run shared the machine for its first 18
minutes, and from 16:27 the release 1.1 build in the project's own folder,
its release run (runs/eco1-release-check.rst) and its scripts shared it.

The commit holds the ECO stage of trial 9 of runs/eco1-route.rst: the ring
hold buffers beside the last buffer of each ring input, and caps on the two
held M3 line ends where the first committed stage left corner-spacing
violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - Synthesis
     - 13:29 to 13:32
     - 47,428 cells
   * - Floorplan, power grid, scan
     - to 13:33
     -
   * - Placement
     - to 13:40
     -
   * - Clock tree
     - to 13:47
     -
   * - Global and detailed route
     - to 15:44
     - 13,358 violations after the first pass, 0 at the end
   * - Finish and ECO round
     - to 17:12
     - 312 violations after the round's first pass, 0 at the end
   * - Views
     - to 17:19
     -
   * - Release 1.0's sign-off, beside release 1.1's build
     - 17:19 to 17:56
     - SIGNOFF OPEN on mutants, as release-clean
   * - Release 1.1: copy of the start, ECO stage, finish
     - 17:20 to 17:34
     - router 0 markers, 8 line-end caps
   * - Release 1.1: views and Liberty, synthesis of the patched copy
     - to 17:55
     -
   * - Release 1.1's sign-off
     - 17:56 to 18:29
     - SIGNOFF PASS, 28 checks passed

Release 1.0
-----------

Release 1.0's final database was written at 17:11 with sha256
f94662833c26, the same as release-clean's, in 3 h 42 min from an empty
build folder. Its sign-off::

    PASS  routing      5 of 5 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 1973 s
    OPEN  mutants      1 of 2 items passed, 2244 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN band_detector (not signed off): 26 passed; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

These are release-clean's verdict and figures (setup +64.748 ps, hold
+6.336 ps), and the open check is the row band_detector:mutants of
signoff/pending.

Release 1.1
-----------

Release 1.1's final database was written at 17:34 with sha256
bc9ff1c6a66c, the same as trial 9 of runs/eco1-route.rst and as the
database of the release run (runs/eco1-release-check.rst). The ECO stage's
report gives 54,491 held nets, 8 line-end caps on M3, 24 nets routed,
router 0 markers and no antenna violation. Its sign-off::

    PASS  frozen       6 of 6 items passed, 315 s
    PASS  routing      5 of 5 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  mutants      2 of 2 items passed, 1787 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS band_detector_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

No check failed, so no row of signoff/pending was used. The lock check
had no lock folder beside the clone and the record check only wrote the
figures; the release run in the project's folder passed both. The mutant
draw caught 26 of 30 and 18 of 20 in control. After both releases were
built and signed off, ``make signoff`` printed::

    f94662833c2618c07febe09fdd00695e30a98acc65f2109c18893ba61bb01d14  build/flow/final/band_detector.odb
    f94662833c2618c07febe09fdd00695e30a98acc65f2109c18893ba61bb01d14  .../build/eco1/start/band_detector.odb
    bc9ff1c6a66c3e06edff32f1427e65f739be54cfdeffefb34823b3a0d792623f  .../build/eco1/flow/final/band_detector.odb

so release 1.0's final database kept its checksum (finding E2).

.. list-table:: Release 1.1 against release 1.0, from this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func
     - +64.748 ps
     - +64.916 ps
   * - Hold at SS, TT, FF
     - +10.912, +9.880, +6.336 ps
     - +10.912, +9.880, +9.285 ps
   * - Ring-input hold at FF, ideal driver, func and shift
     - -0.2 ps (runs/eco1-findings.rst)
     - +18.7 ps (ring_in_data[1]) and +32.5 ps (ring_in_valid)
   * - Clock-pin slew at TT (u_sad_search/pack[82])
     - 57.207 ps
     - 57.2 ps
   * - Insertion and skew at SS (make targets)
     - 339.6 and 72.4 ps
     - 339.6 and 72.4 ps
   * - Cells added, removed, resized, moved; nets routed
     -
     - 11, 0, 0, 0; 24
   * - Router, sign-off routing and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - Idle and partial-load power
     - 14.1% and 54.1%
     - 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5)
   * - Liberty against the block, worst difference
     - +31.25 ps clock-to-output (m_mv, SS)
     - -0.13 ps clock-to-output (ring_out_data[0], FF), -2.27 ps transition (scan_out[15], SS)

The ring-input hold with an ideal driver is lower than in the first
committed stage (+29.9 ps), because each hold buffer now sits in front of
the last buffer of its chain, near the ring registers, where it drives a
short net, in place of after the input buffer. It keeps more than the
10 ps that runs/eco1-findings.rst aimed at, in both modes.

Every project script passed on both final databases. On release 1.0's:
targets, scan-shift, xcheck and power. On release 1.1's, in the patched
copy: targets (insertion and skew as above, 0 of 5 failed), scan-shift (16
chains, 7,863 flops, lengths 408 to 497), xcheck and power, and from
``eco/``: eco1-moved (11 cells added, 13 base nets routed again, no clock
net), eco1-ring-hold and eco1-liberty-compare.

Worst paths near the ECO's cells
--------------------------------

``make eco1-paths`` times every path through each new cell on release 1.1's
final database with the views' parasitics and the functional constraints,
one corner a session (run in the project's folder on the same database,
sha256 bc9ff1c6a66c)::

    ss eco1_count_gate  setup    381.2 ps  u_band_tracker/update_pending$_SDFF_PN0_/QN -> u_band_finder/_4513_/ENA
    ss eco1_hold_gate   setup    245.4 ps  u_sad_search/lanes_active$_SDFFCE_PP0P_/QN -> u_band_finder/_4513_/ENA
    ss eco1_ring_valid  setup   3776.6 ps  ring_in_valid -> u_register_ring/ring_out_data[5]$_SDFF_PN0_/D
    ff eco1_count_gate  hold      76.3 ps  u_band_tracker/update_pending$_SDFF_PN0_/QN -> u_band_finder/state[2]$_SDFFCE_PN0P_/D
    ff eco1_hold_gate   hold      76.3 ps  u_band_tracker/update_pending$_SDFF_PN0_/QN -> u_band_finder/state[2]$_SDFFCE_PN0P_/D
    ff eco1_ring_data1  hold      25.2 ps  ring_in_data[1] -> u_register_ring/ring_config[1]$_SDFF_PN0_/D

The table-write hold adds no critical path: its worst setup at SS is
+245.4 ps into band_finder's clock gate and its worst hold at FF +76.3 ps.
Every ring input keeps at least 3.78 ns of setup at SS and +25.2 ps of
hold at FF with the constraints' BUFx4 driver (+18.7 ps with an ideal
one). The design's worst setup is still at m_mv_tdata[3] (+64.9 ps), away
from every new cell. runs/eco1-clean.rst called the +76.1 ps of the first
stage's report a setup slack; that report's second path is the hold path
at FF.

Layout picture
--------------

runs/eco1-clean2.png is the placement density of this run's release 1.1
database, drawn by ``flow/image.tcl``. The eleven new cells are too small to
show at this scale.

``doc/power.rst`` was written again in the same folder after the run by
``make eco1-power-doc POWER_RUN=eco1-clean2``, from this run's power
results and sign-off, and runs/signoff.csv holds the figures that this
run's ``--record`` wrote (only band_detector_eco1's wire length changed, by
1 µm of 315,059).
