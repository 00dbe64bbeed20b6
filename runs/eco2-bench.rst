Release 1.2 bench: frame ends folded into a waiting one
======================================================

Cause and fix
-------------

Release 1.1's bench kept one listed miss, ``tracker_three_ends``. band_finder
keeps one waiting frame end, and a later frame end that arrives while it
waits overwrote its error and enable flags, so the end of a frame with the
detector off freed no slot when an early frame followed it in the same wait::

    [tracker_three_ends] ring byte 2 of run '{'h0, 'h20, 'ha4}: read 0x18, expected 0x0

Release 1.2 folds every frame end that arrives while one waits into the
waiting one (``eco/eco2_rtl.patch``). A run of such frames acts as a
detector-off frame when any of them had the detector off, and as an early
frame otherwise. The bench change is ``eco/eco2_bench.patch``, applied by
``make eco2-src`` after ``eco/rtl.patch``, ``eco/bench.patch`` and
``eco/eco2_rtl.patch``:

- ``three_ends`` plays release 1.1's case (delay 100) and 25 new cases.
  The ``tracker`` run plays them after ``two_writes``, and
  ``tracker_three_ends`` plays them alone. ``MISSES`` in ``tb/tb.mk`` is
  empty.
- Each new case frees every slot with a detector-off frame, finds the band
  (or four bands) in one frame and plays frame A, whose table write waits.
  A run of frames cut in row 0 then starts at set cycles after A's last
  beat, and frame F starts at the last of them and reads the status in row
  2. A case does not depend on the one before, so a failure stays in its
  own case.
- The video source can follow a cut with a burst of one-beat frames, a
  tuser on every beat.
- ``tb/fold_check.sv`` is bound into band_finder and fails a run when a
  frame end is folded (``frame_end`` while ``pending`` and not
  ``merge_start``) after a complete line of its frame. Sign-off's bench must
  not reach inside the design and a netlist has none of these signals, so
  only the builds of ``tb/tb.mk`` compile it.
- ``bench-misses`` runs ``tracker_two_writes`` and ``tracker_three_ends``.
  A listed run must fail and an unlisted one must pass, so a listed run that
  passes fails the target. With none listed it says so.
- ``scripts/bench/soak.sh`` runs fourteen runs: the twelve,
  ``tracker_two_writes`` and ``tracker_three_ends``.

Cases
-----

Delays count core_clk cycles from the last beat of frame A to a tuser at the
ports. A tuser reaches band_finder as ``frame_end`` seven cycles later. The
cycles were read in a copy of the RTL with a print of band_finder's
``frame_end``, ``pending``, ``merge_start``, ``table_write`` and
``table_update`` (seed 1, not committed). With the search, A's table is
written at delay 110 (``frame_end`` of a tuser at 103), and the next cycle
starts the merge of the waiting end. Without it, A's four-round merge takes
82 cycles and writes at the cycle of a tuser at 95. E is an early frame with
the detector on, O one with the detector off. "Release 1.1" is the bench on
release 1.1's band_finder (``eco/eco2_rtl.patch`` taken out), run past its
first error.

.. list-table::
   :header-rows: 1

   * - Case
     - Starts (run, then F)
     - What it reaches (print)
     - Release 1.1
     - Release 1.2
   * - release 1.1's case, O then E, 16 and 4 beats
     - 12, 76, 100
     - one fold, three cycles before the write
     - fails (slot kept)
     - passes
   * - search, EE, EO, OE, OO
     - 12, 78, 103
     - one fold, in the write cycle (last cycle of the wait)
     - OE fails, the others pass
     - pass
   * - search, EEE, EEO, OOE, OOO
     - 12, 26, 78, 103
     - two folds, the last in the write cycle
     - OOE fails, the others pass
     - pass
   * - search, EOO, OEE
     - 12, 78, 90, 103
     - two folds, the last in the write cycle
     - OEE fails, EOO passes
     - pass
   * - search, burst of 80 one-beat frames after B: E, O, E then O, O then E
     - 12 (burst to 92), 103
     - B's end in the cycle of A's merge start, then 80 folds from the
       first cycle of the wait to the write cycle
     - O then E fails, the others pass
     - pass
   * - search, EO and OE, C's end one cycle after the wait
     - 12, 78, 104
     - no fold, C's end in the cycle that starts the merge of B's end
     - pass
     - pass
   * - search, EE, C with one complete line
     - 12, 40, 320
     - no fold, C ends after the wait
     - passes
     - passes
   * - search, OO, core reset 62 cycles after A's last beat, then a field
       in the first frame after the reset
     - 12, 40 (F not played)
     - B's end waiting when the reset comes, no fold
     - passes
     - passes
   * - no search, four bands, EE, EO, OE, OO
     - 12, 40 or 78, 95
     - one fold, in the write cycle
     - OE fails, the others pass
     - pass
   * - no search, burst of 71 after B: E, O
     - 12 (burst to 83), 95
     - B's end at A's merge start, then 71 folds to the write cycle
     - pass
     - pass
   * - no search, OE, C's end one cycle after the wait
     - 12, 78, 96
     - no fold, C's end at the merge start of B's end
     - passes
     - passes

Release 1.1 fails exactly the runs in which an O frame is followed by an E
frame in one wait, at F's status read (slot 0 still occupied, 0x18 at
SLOT_FIRST_ROW where 0x00 is expected). EO runs pass on it, because the
latest flags are O. The merge-start cases pass on both, because C's end is
not folded. A fold whose waiting end is O always frees every slot, so the
``merge_start`` term of the fix changes no port value when a frame end meets
the merge start of an O end.

Two changes of kind in one wait (EOE, OEO) were not played. A change needs a
write to UPDATE sampled after the tuser before it and held by the core
before the next tuser, which with the interface's transfer times (2 ring_clk
+ 5 core_clk) and a packet of four ring_clk cycles between two UPDATE writes
needs about 105 cycles from B's tuser, and the wait ends at 103.

Each case checks through the model that it reached its case: A's band
measured at A's last row (or four bands in their slots ending at row 64),
every start cycle exactly, the change of kind sampled after the tuser before
it and held before the next, ERRORS of the last run frame reading an early
frame, every slot freed when the run has an O frame and A's table carried
over when it has none, and for the reset case the reset cycle inside the
wait and the model reset with the core.

Bad copies
----------

Commands from the copy's root, each with ``BUILD`` set to a folder of its own:

.. list-table::
   :header-rows: 1

   * - Command
     - Bad input
     - Result
   * - ``make -f tb/tb.mk bench-fold-fails``
     - band_finder's table write held 512 cycles in the write state
     - "the fold check fires on the copy with the late table write, as it
       must". The check fired once, at the case with one complete line:
       "frame end folded into a waiting one after 1 complete lines" (cycle
       396,090). The run ends BENCH FAIL with 39 errors.
   * - ``make -f tb/tb.mk bench-three-ends-fails``
     - release 1.1's band_finder; a bench copy that starts C 24 cycles
       earlier; a bench copy that leaves the detector on in every run
     - all three lines "..., as it must". Tracker run: "ring byte 2 of run
       '{'h0, 'h20, 'h6f}: read 0x18, expected 0x0" (cycle 1,634,326);
       scene checks: "set with the detector on held by the core before the
       tuser of C" and "every slot freed by the run"
   * - ``make -f tb/tb.mk bench-two-writes-fails``, ``bench-soak-fails``
     - release 1.1's bad copies, with the new bench and soak
     - both pass (exit 0); the soak on the broken copy: "seeds 1 to 2: 0
       of 28 runs passed"
   * - ``make -f tb/tb.mk bench-misses``
     - none listed; then ``MISSES=tracker_three_ends``; then the release
       1.1 copy
     - "no bench run is listed as failing on the design", both runs pass,
       exit 0; "tracker_three_ends passes but is listed as failing", exit
       1; "tracker_three_ends FAIL: ... read 0x18, expected 0x0", exit 1

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (three patches)
     - After
   * - tracker run, core_clk cycles, seed 1
     - 1,602,609
     - 2,337,263
   * - tracker run, checks
     - 16,861
     - 27,006
   * - twelve runs, core_clk cycles
     - 13,696,242
     - 14,429,625
   * - tracker run, CPU, back to back (load average 9.6)
     - 4.36 s, 4.21 s
     - 5.45 s, 6.32 s
   * - tracker_three_ends
     - one case
     - 745,548 cycles, 10,259 checks, 1.1 to 2.2 s
   * - sign-off bench check, runs in all (rtl_simulation_s)
     - 30.8 s (band_detector_eco1's check, earlier that day)
     - 43.0 s, then 35.0 s (tracker 8.4 s, then 6.5 s)

The first sign-off bench check passed with the note "the runs took 43 s in
all; over 40 s makes gatesim and mutants slow", at a load average of about
10, when the full-load run alone took 19.5 s against 14.9 s in release 1.1's
check. The second, on the final patch, took 35.0 s with no note. The bench's
own share of the rise is the 5.4% more cycles, most of it in the tracker
run.

Sign-off
--------

``signoff run signoff/band_detector_eco2.toml --only lock,design,bench -j 4
--out build/signoff/eco2_bench`` on the copy that ``make eco2-src`` built
with the final patch: lock 2 of 2, design 14 of 14, bench 16 of 16, SIGNOFF
PARTIAL (the other checks not run). The design check accepts the bench
without the fold check, which design.json does not list.

Soak
----

``make -f tb/tb.mk bench-soak SOAK_SEEDS=400 SOAK_JOBS=4`` on the final
copy, fourteen runs from seeds 1 to 400, at a load average of 10 to 12::

    seeds 1 to 400: 5600 of 5600 runs passed

Every run passed 400 times, in 58.5 minutes (20:40 to 21:39). The builds of
``tb/tb.mk`` carry the fold check, so no fold after a complete line occurred
in any of them.

Mutants
-------

``signoff run signoff/band_detector_eco2.toml --only mutants -j 4 --out
build/signoff/eco2_mutants`` drew the same 53 mutants as release 1.1's draw
(line numbers in band_finder moved by the four lines of the fix's comment).
It fails the all-modules bar::

    FAIL  mutants      1 of 2 items passed, 853 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw passes with 18 of 20 (90%, 3 others proved equivalent).
Against release 1.1's draw the only change of verdict is survivor 5, which
release 1.1's tracker run caught and which survives again. Mutants 4 and 92
are caught by the gaps run instead of both_resets.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - All modules (26 of 30 needed)
     - 25 of 30
     - 26 of 30
     - 25 of 30, fails
   * - Control logic (14 of 20 needed)
     - 18 of 20
     - 18 of 20
     - 18 of 20

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change (sign-off's note)
     - Aimed test before
     - Release 1.2
   * - 5
     - band_tracker.sv:97, ``update_pending`` inverted in
       ``update_pending && search_busy``
     - yes: release 1.0's two-ends scene, release 1.1's three-end cases
       at 104 and 105, which caught it
     - survives. The mutant writes a table two cycles late, so a frame end
       in those two cycles is folded where the design starts a new wait.
       Release 1.1 lost the flags of a folded end, which showed it. Release
       1.2 folds without loss, so the moment of the write shows at no port,
       and the fold cases at delays 103 and 104 do not catch it.
   * - 7
     - clock_gate.sv:8, the profile gate's test enable stuck at 0
     - yes: port traces with test_mode high
     - survives, acts only in test mode
   * - 18
     - sram_256x128.sv:10, slot 3's write enable stuck at 1
     - yes: errors run, slot 3's search cut part-way
     - survives
   * - 26
     - vector_override.sv:151, bit 0 of the settle register's next value
       inverted
     - no (release 1.1's record: no scene, from the structure)
     - survives with the aimed case below
   * - 29
     - band_finder.sv:471, ``slot_found | held_keep`` stuck at 1
     - yes: bands run, a locked slot freed and taken again
     - survives
   * - 95 (control)
     - minimum_stage.sv:64, ``valid && !select`` stuck at 1 for
       ``high_decided`` of tree stage 2, node 1
     - none found in the run records or the pending list
     - survives, not tried
   * - 111 (control)
     - profile_accumulator.sv:56, ``next_in_band`` stuck at 1
     - none found
     - survives, not tried

Aimed case for 26: the core-reset fold case now plays a field in the first
frame after the reset, whose tuser copies the override's block-row ranges
before any table write. The mutant keeps its rebuild window open, so there
its range registers are loaded again from the cleared table, while the
design's keep what they held before the reset. The scene checks that no
frame has ended since the reset and that all 32 vectors of the field came
through, each against the model. The draw was run again with it and gave
the same figure and the same seven survivors (847 s). The ranges are read
only through the valid bits, which both designs clear at the reset, and
the active table changes only at the edge that opens the window, so 26 is
taken to be equivalent to the design for every input, as release 1.1's
record argued from the structure.

Not checked
-----------

The fold check is bound into band_finder by the builds of ``tb/tb.mk``
only (the twelve runs, the misses and the soak). Sign-off's bench, its
gate-level runs and its mutant draw do not compile it, because sign-off's
bench reaches no signal inside the design and a netlist has none of these
names. Runs with two changes of kind in one wait (EOE, OEO) were not
played, for the transfer times given above. The delays of the cases (103
and 104 with a search, 95 and 96 without) are those of this RTL and were
read from a print copy, so a design whose wait is longer or shorter would
move the cases off the last cycle of the wait while the scene checks still
pass. ``bench-misses`` was not run again on the release 1.1 copy after the
last edit of the patch.
