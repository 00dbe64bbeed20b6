Release notes
=============

The block has four releases at 1.0 GHz and a 1.1 GHz grade on hold.
Release 1.0 is the layout of the RTL freeze. Releases 1.1, 1.2 and 1.2.1 are functional ECOs, each made as a patch
to a copy of the sources and a scripted stage on a copy of the release
before's final database, so that ``make`` still rebuilds every earlier
release to its released checksum. Each release has its own sign-off
configuration with the same locked limits.

.. list-table::
   :header-rows: 1

   * - Release
     - Final database (sha256)
     - Configuration
     - Verdict
     - Run
   * - 1.0
     - f94662833c26
     - band_detector
     - SIGNOFF OPEN, mutants 25 of 30
     - release-clean, eco2-clean, mutant-patience
   * - 1.1
     - bc9ff1c6a66c
     - band_detector_eco1
     - SIGNOFF PASS, also with ``--release``
     - eco1-clean2, eco1-release-check, mutant-patience
   * - 1.2
     - 13f8876925b1
     - band_detector_eco2
     - SIGNOFF OPEN, mutants 25 of 30
     - eco2-clean, eco2-release-check, mutant-patience
   * - 1.2.1
     - f8bace68fd9d
     - band_detector_eco3
     - SIGNOFF OPEN, mutants 25 of 30
     - eco3-route, eco3-bench

Release 1.3, the 1.1 GHz grade
------------------------------

Release 1.3 is release 1.2's function built again from synthesis for a
chip variant that runs core_clk at 1.1 GHz (909 ps in func), in the same
slot. The outline, the pins and their order, the macro row and the power
grid are those of releases 1.0 to 1.2, and sign-off's frozen check holds the
ports, pins, pin order and outline to release 1.2's final database. Every
other target of the specification stands, with the port budgets at their
absolute values (400, 450 and 550 ps, ring 4.0 ns) and insertion and skew at
350 and 80 ps. Its first final database (c7d3397353a8,
runs/grade-build.rst) is built to GDS and is not signed off. Its work is on
hold. It builds from release 1.2's patches, so it keeps the fault that
release 1.2.1 mends until it is built from the mended sources.

The stage scripts and the constraints take the core period
(``CORE_PERIOD_PS``, 1,000 ps by default) and the build folder as settings,
and the grade's own steps are hooks in ``flow/grade`` that release 1.0's
build leaves empty:

.. list-table::
   :header-rows: 1

   * - Step
     - Grade
     - Releases 1.0 to 1.2
   * - Core period, crossings' bound, scan ports
     - 909, 909 and 454.5 ps
     - 1,000, 1,000 and 500 ps
   * - Port registers
     - fixed beside their pins during global placement
     - placed by the placer
   * - Repair cells
     - RVT and LVT
     - RVT
   * - Capture gates on the free-running clock
     - ICGx3
     - ICGx4DC
   * - Ring inputs' hold
     - repaired in the hold round for a driver with no delay
     - release 1.1's ECO buffers
   * - Liberty
     - ``eco/liberty.tcl``
     - ``flow/views.tcl`` (1.0), ``eco/liberty.tcl`` (1.1, 1.2)

Release 1.2.1
-------------

Change
~~~~~~

The override saves every slot's lock and speed at the first table update
after a field's tuser, and in release 1.2 band_finder wrote the table as
soon as search_busy fell. search_busy falls with the search's result, and
band_tracker applies the result to the speed two search-clock edges later,
so when the next frame started while the search of a band on the last rows
still ran, the table write came at the edge at which the speed changed, and
a late field kept the speed from before the measurement (bench run
``tracker_late_field``, runs/eco3-bench.rst). ``eco/eco3_rtl.patch`` widens
band_tracker's count_pending output to busy, which also covers a staged
result, and band_finder holds the table write while search_busy or busy is
high.

``eco/eco3.tcl`` makes the layout change on a copy of release 1.2's final
database: release 1.1's hold gate takes wake_tracker, which synthesis had
already built as the same OR of the three count flops and staged, and
release 1.1's NAND3 of the count flops, then unloaded, is removed. Four
nets are routed again among held ones (runs/eco3-route.rst).

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Built by
   * - Patched RTL and bench
     - ``build/eco3/src`` (release 1.2's four patches, then
       ``eco/eco3_rtl.patch`` and ``eco/eco3_bench.patch``)
     - ``make eco3-src``
   * - Netlist of the patched RTL, for equivalence
     - ``build/eco3/flow/synth/band_detector.v``
     - ``make eco3-synth``
   * - Final database, DEF and GDS
     - ``build/eco3/flow/final/``
     - ``make eco3-final``
   * - LEF, netlist, SPEF and SDC views, Liberty at SS and FF
     - ``build/eco3/flow/views/``
     - ``make eco3-views``
   * - What the ECO changed
     - ``build/eco3/flow/reports/eco3.rpt``, ``moved.rpt``
     - ``make eco3-final``, ``make eco3-moved``
   * - Ring-input hold and Liberty checks
     - ``build/eco3/ring_hold``, ``build/eco3/liberty_compare``
     - ``make eco3-ring-hold``, ``make eco3-liberty-compare``
   * - Worst paths through the hold gate
     - ``build/eco3/flow/logs/cell_paths_*.log``
     - ``make eco3-paths``
   * - Sign-off
     - ``build/signoff/eco3``
     - ``make signoff``
   * - Power report
     - ``doc/power.rst``
     - ``make eco3-scripts``, then ``make eco3-power-doc POWER_RUN=NAME``

Closed
~~~~~~

- The late-field fault: the bench case late_field, in sign-off's tracker
  run and as the run ``tracker_late_field``, passes on release 1.2.1 and
  fails on release 1.2's function (``make eco3-late-field-fails``,
  runs/eco3-bench.rst).

Every margin of release 1.2 is kept but one: setup at SS is +78.873 ps
against +78.883 ps, on the same path, m_mv_tdata[14], whose launch clock
arrives 0.01 ps later (runs/eco3-route.rst). Hold is +10.9, +9.9 and
+9.3 ps at SS, TT and FF, clock-pin slew 57.2 ps, insertion and skew 339.6
and 72.4 ps at SS, ring-input hold +18.7 and +32.5 ps, IR drop 1.20%, idle
and partial-load power 14.1% and 54.1%, and the band update 241 cycles.

Open
~~~~

``band_detector_eco3:mutants``: 25 of 30, survivors 5, 7, 18, 26 and 29,
as in release 1.2. ``signoff run --release`` ends SIGNOFF FAIL on the mutant
draw alone, with 29 checks passed (runs/eco3-route.rst).

Not covered: the search still running at the frame start is set up by the
frame timing of the bench case and not observed at the ports
(runs/eco3-bench.rst).

Records
~~~~~~~

The ECO stage ran in the project's folder at 7d778d9 on release 1.2's
final database as rebuilt there (13f8876925b1), and the sign-off runs
eco3-route read its final database. The stage run again in a build folder
of its own wrote the same database, byte for byte (runs/eco3-route.rst), and
``make signoff`` checks its checksum. No clean run has built release 1.2.1
from an empty build folder.

Release 1.2
-----------

Change
~~~~~~

In releases 1.0 and 1.1, band_finder kept one waiting frame end, so a frame
end that came while a table write waited overwrote the flags of the one
before it, and a detector-off frame could leave a slot occupied (bench run
``tracker_three_ends``). Every table write lands within about 110 cycles of
its frame end and a line has at least 256 beats, so a frame that ends
inside that wait is an early frame or a detector-off frame. Release 1.2
folds each such frame end into the waiting one and keeps it a detector-off
end once any of them had the detector off (``eco/eco2_rtl.patch``, one
flop's next state, no new flop).

The layout change is the ECO stage ``eco/eco2.tcl`` on a copy of release
1.1's final database: one OA31 gate in filler sites beside its pins, five
nets routed again, and the router's own check on their window in place of
release 1.1's fixed cap points. Each routing round, and the check, runs in
an OpenROAD session of its own, because within one session the router's
check missed a held wire's corner 8 nm from a line end of the new net and a
second round took no notice of its cap (``make eco2-route-check-corner
eco2-cap-round-probe``, runs/eco2-route.rst). The stage also swaps
``u_vector_override/place2477``, the first buffer of the output path
m_mv_tdata[3], for its LVT twin in place (same footprint and pins, no wire
changed). Without the swap, setup at SS read +64.75 ps against release
1.1's +64.92 ps with the same data path, because the port budgets count
from the register nearest the mean clock arrival, and the new wires moved
that mean by less than 0.001 ps. The swap gives the path 23.5 ps, and the
worst setup path is then m_mv_tdata[14] at +78.883 ps (trial 4 of
runs/eco2-route.rst, d62b46d).

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Built by
   * - Patched RTL and bench
     - ``build/eco2/src`` (``eco/rtl.patch``, ``eco/bench.patch``,
       ``eco/eco2_rtl.patch``, ``eco/eco2_bench.patch`` on a copy of the
       sources)
     - ``make eco2-src``
   * - Netlist of the patched RTL, for equivalence
     - ``build/eco2/flow/synth/band_detector.v``
     - ``make eco2-synth``
   * - Final database, DEF and GDS
     - ``build/eco2/flow/final/``
     - ``make eco2-final``
   * - LEF, netlist, SPEF and SDC views, Liberty at SS and FF
     - ``build/eco2/flow/views/``
     - ``make eco2-views``
   * - What the ECO changed
     - ``build/eco2/flow/reports/eco2.rpt``, ``moved.rpt``
     - ``make eco2-final``, ``make eco2-moved``
   * - Ring-input hold and Liberty checks
     - ``build/eco2/ring_hold``, ``build/eco2/liberty_compare``
     - ``make eco2-ring-hold``, ``make eco2-liberty-compare``
   * - Worst paths through the new gate and the resized buffer
     - ``build/eco2/flow/logs/cell_paths_*.log``
     - ``make eco2-paths``
   * - Sign-off
     - ``build/signoff/eco2``
     - ``make signoff``
   * - Power report
     - ``doc/power.rst``
     - ``make eco2-scripts``, then ``make eco2-power-doc POWER_RUN=NAME``

Closed
~~~~~~

- The three-end fault: 25 cases of two, three and up to 80 frame ends in
  one wait, of both kinds in every order but two changes of kind, at the
  first and last cycle of the wait, with and without a search, at the
  merge's start and across a core reset, in the tracker run, and a fold
  check that fails a run when a frame with a complete line is folded
  (runs/eco2-bench.rst).
- The ECO's line ends, which the stage finds with the router's check on its
  window and no earlier run's coordinates. No held line end needed a cap in
  release 1.2, and the check is seen to find a wire placed too close
  (runs/eco2-route.rst).
- The power step of ``make eco1-scripts`` with ``build/`` linked outside the
  checkout (runs/power-checkout.rst).
- Setup at SS, by the buffer swap above.

Every margin of release 1.1 is kept: hold +9.285 ps at FF, clock-pin slew
57.2 ps, insertion and skew 339.6 and 72.4 ps at SS, ring-input hold +18.7
and +32.5 ps, and idle and partial-load power at 14.1% and 54.1% (part 3 of
runs/eco2-clean.rst, d62b46d).

Open
~~~~

``band_detector_eco2:mutants``: 25 of 30, survivors 5, 7, 18, 26 and 29.
Survivor 5, the tracker's wait for a running search, which release 1.1's
three-end cases caught only through the overwritten flags, survives again,
because the fold makes the moment of the table write invisible at the
ports. The set-aside analysis of survivor 7 did not finish with patience 20
or 100 either, nor when tried again at 77fdb04 (runs/mutant-patience.rst). ``signoff run --release`` ends
SIGNOFF FAIL on the mutant draw alone, with 29 checks passed
(runs/eco2-release-check.rst).

Not covered: the fold check runs in the bench's own builds and its soak,
not in sign-off's bench, whose runs cannot reach inside the design.

Records
~~~~~~~

The clean run eco2-clean (runs/eco2-clean.rst) is one ``make signoff`` in a
clean clone with an empty build folder, started at 45b1296 for release
1.0's build, resumed in the same folder at eac578c, which rebuilt releases
1.0 and 1.1 with their released checksums, and resumed at d62b46d (part 3),
which built release 1.2's final database with sha256 13f8876925b1. The
stage changed after part 3 (routing rounds in sessions of their own), and
the project-folder rebuild with the committed stage gave the same file. No
single-part clean run of all three releases at one commit has been made.

Release 1.1
-----------

Change
~~~~~~

The bench run ``tracker_two_writes`` failed on the frozen RTL: a band locked
at the last row, not found in one frame but measured in agreement, and the
next frame cut after 64 beats of row 0 gave two table writes two cycles
apart, and band_tracker counted the first frame with the second's flags.
``eco/rtl.patch`` takes band_tracker's pending count out as
``count_pending``, and band_finder holds a table write until the count of
the previous one is made. ``eco/eco1.tcl`` makes the layout change on a copy
of release 1.0's final database and adds nine hold buffers beside the last
buffer of each ring input, so that a ring input holds at FF with an ideal
driver. ``eco/liberty.tcl`` writes the Liberty views without the
constraints' output load, which the flow's writer counted twice.

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Built by
   * - Patched RTL and bench
     - ``build/eco1/src``
     - ``make eco1-src``
   * - Netlist of the patched RTL, for equivalence
     - ``build/eco1/flow/synth/band_detector.v``
     - ``make eco1-synth``
   * - Final database, DEF and GDS
     - ``build/eco1/flow/final/``
     - ``make eco1-final``
   * - LEF, netlist, SPEF and SDC views, Liberty at SS and FF
     - ``build/eco1/flow/views/``
     - ``make eco1-views``
   * - What the ECO changed
     - ``build/eco1/flow/reports/eco1.rpt``, ``moved.rpt``
     - ``make eco1-final``, ``make eco1-moved``
   * - Ring-input hold and Liberty checks
     - ``build/eco1/ring_hold``, ``build/eco1/liberty_compare``
     - ``make eco1-ring-hold``, ``make eco1-liberty-compare``
   * - Sign-off
     - ``build/signoff/eco1``
     - ``make signoff``
   * - Power report
     - ``build/eco1/power/final.rpt``
     - ``make eco1-scripts``

Closed
~~~~~~

- The two-write fault: bench cases at every gap that the stream allows,
  with and without a search running, with an early tuser and a length
  change, 13 runs soaked from 400 seeds (runs/eco1-bench.rst).
- The mutant draw on the patched RTL, 26 of 30, with a scene that catches
  survivor 5.
- The ring-input hold with an ideal driver at FF, and the Liberty's output
  load (runs/eco1-findings.rst).
- The ECO's routing: sign-off's routing and DRC checks are clean, with the
  stage capping two held M3 line ends where they lay (runs/eco1-route.rst).

The clock-pin slew is back at 57.2 ps since the ring hold buffers moved
beside the last buffer of each ring input (trial 9 of runs/eco1-route.rst),
and setup, hold, insertion and skew were kept or grew.

Open
~~~~

``tracker_three_ends``: band_finder keeps one waiting frame end, so a third
frame end that comes before the table write overwrites the detector-off
flags of the second, and a slot is not freed. It fails on the RTL of
releases 1.0 and 1.1, and release 1.2 fixes it. It is a listed miss of
their benches, not one of sign-off's twelve runs.

Records
~~~~~~~

Sign-off of band_detector_eco1 ends SIGNOFF PASS in the clean run
eco1-clean2 (28 checks passed) and in release mode (30 checks, at 6b96a09,
runs/eco1-release-check.rst). The frozen check holds ports, pins, pin
order, outline, placement and clock tree to release 1.0's.

Release 1.0
-----------

Release 1.0 is the layout of the clean run release-clean
(runs/release-clean.rst) at the RTL freeze (79a63c6), and the database of
run route-early-lift, byte for byte. Its hand-off files are built as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Built by
   * - GDS
     - ``build/flow/final/band_detector.gds``
     - ``make eco``
   * - LEF abstract, netlist
     - ``build/flow/views/band_detector.lef``, ``band_detector.v``
     - ``make views``
   * - Liberty and SPEF, SS and FF
     - ``build/flow/views/band_detector_ss.lib``, ``_ff.lib``, ``.spef``
     - ``make views``
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, and as written
       by the tool in ``build/flow/views/``
     - ``make views``
   * - Power figures
     - ``build/power/final``
     - ``make power POWER_DB=build/flow/final/band_detector.odb``

Release 1.0 is not signed off: its mutant draw catches 25 of 30, and
``signoff run --release`` fails for that reason alone (27 checks passed,
runs/release-check.rst). Its own bench run ``tracker_two_writes`` fails on
the fault that release 1.1 fixes. Both stand in ``signoff/pending``.

Testbench period
----------------

From 70d5eac the testbench takes core_clk's period from +period_ns (1.0 ns
when none is given), and the power scripts take it from the design's first
clock. At 1.0 ns the twelve runs of all three releases give the same logs
as before, and the power figures are unchanged; at 0.909 ns the twelve
runs of release 1.2's copy pass (runs/bench-period.rst).

Landing checks
--------------

CI runs ``make test``. Its dry runs, each from a clean clone with an empty
HOME, took:

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Machine
   * - 35b1958
     - 15 min 5 s
     - before release 1.1's checks
   * - 55419ca
     - 41 min 44 s
     - at lowered priority, beside a clean run and an ECO trial
   * - 6b96a09
     - 17 min 34 s
     - beside the clean run eco1-clean2
   * - fcf4ebf
     - 23 min 11 s
     - two lanes, beside eco2-clean on 8 threads
   * - bb47363
     - 20 min 59 s
     - three lanes, beside eco2-clean on 8 threads
   * - 430e02b
     - 18 min 4 s
     - otherwise idle
   * - 64caf51
     - 22 min 34 s
     - beside a 4-thread routing probe
   * - 34c49c5
     - 22 min 11 s
     - otherwise idle, mode reports one after the other
   * - 0965701
     - 17 min 59 s
     - otherwise idle, mode reports side by side
   * - 99003e1
     - 13 min 22 s
     - otherwise idle, bench at the configured period, patience 20
   * - 84d55eb
     - 15 min 4 s
     - otherwise idle, pending rows after the third mutant attempt
   * - 26c0191
     - 31 min 14 s
     - at lowered priority beside the grade's sign-off and scripts and
       release 1.1's rebuild, with the grade's lock, design and bench checks
       added; an earlier start beside two detailed routes was ended for
       memory in the bench lane
   * - a0f4206
     - 12 min 45 s
     - at lowered priority beside release 1.2.1's ECO route, with release
       1.2.1's bench run added
   * - bfc9ef2
     - 9 min 52 s
     - otherwise idle, release 1.2.1's records landed
