Mutant survivors: stimulus aimed at their conditions
====================================================

What was added
--------------

Three scenes were added to existing bench runs, each aimed at the condition
under which one survivor of sign-off's all-modules draw changes the design's
state. Their outcomes are the interface's, checked through the reference
model at m_mv and in the status read over the ring in every frame. The scenes
also check through the model that they reached their case.

.. list-table::
   :header-rows: 1

   * - Run
     - Scene
     - Survivor
     - Outcome checked
   * - errors
     - After a frame with the detector off, four bands put the bottom band
       (rows 58 to 71) in slot 3. In the fourth frame row 71 ends after 160
       beats, a length change that stops slot 3's search part-way. Two more
       frames measure the slot.
     - 18
     - The next measurement of slot 3 is invalid because its stored profile
       is, and the one after is valid.
   * - tracker
     - A band ends at the last row, and the next frame is cut after 64
       beats of row 0, so both frame ends wait for the running measurement
       and the two tables are written two cycles apart.
     - 5
     - The band's next measurement is invalid (the cut frame has no line
       length), the band stays locked over that miss and is measured
       validly in the frame after.
   * - bands
     - A locked slot (rows 28 to 45) is the smaller part of a merge with the
       band below it, so it is freed. It stays empty for two frames while
       fields run over its rows, and a new band (rows 76 to 91) then takes
       it.
     - 29
     - The empty slot reads zero, the vectors over its old rows follow the
       slot of the merged band, and the new band starts with a cleared
       tracker.

No scene was added for 26, for the reason given below, and 7 was not traced
again. The bench was not changed otherwise, and neither the RTL nor the draw
was changed.

The twelve runs pass on the design from seeds 1, 2 and 3
(``make -f tb/tb.mk bench RUN_ARGS=+verilator+seed+N``) and in
``make -f tb/tb.mk bench-soak SOAK_SEEDS=50 SOAK_JOBS=4`` (600 of 600). At
seed 1 they simulate 13.08 million core_clk cycles, against 12.61 million
before, which at each run's own CPU time per cycle comes to about 1.2 s more
than the 27 s before. The machine was shared during these runs, so their CPU
figures varied from 25.6 s to 31.5 s.
``signoff run signoff/band_detector.toml --only lock,design,bench`` passes
with the changed bench (16 of 16 bench items).

Each scene's own check was seen to fail on a copy of the bench whose stimulus
misses the case. Without the short row 71 the errors run stops with "scene did
not reach its case: slot 3 measured against the profile of its cut search,
invalid", and with the two bands kept apart through frame 28 the bands run
stops with "scene did not reach its case: merged band in slot 1, slot 0
empty". The tracker scene's port checks fail on the design itself in the
variant given at the end.

Results
-------

``make mutant-traces TRACE_OUT=... TRACE_SURVIVORS="5 18 26 29"`` built each
survivor into a copy of the RTL and compared its m_mv and ring outputs with
the design's at every clock edge of the twelve changed runs. Whether a scene
reached the survivor's condition was seen in copies of the bench with prints
of internal signals, one run each on the design and on the survivor. Those
copies were not committed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Condition reached
     - Bench runs
     - Port values
   * - 5
     - No. In the tracker run search_busy was low at every table write,
       also at the two writes two cycles apart after the cut frame.
     - 12 of 12 pass
     - equal at every edge
   * - 18
     - Yes. The search stopped with words 0 to 18 written and words up to 23
       read, and slot 3's macro held other words than the design's until
       the next search had rewritten them.
     - 12 of 12 pass
     - equal at every edge
   * - 26
     - No scene
     - 12 of 12 pass
     - equal at every edge
   * - 29
     - Yes. The freed slot kept its lock, a speed of -5 and a count of 6
       through two status snapshots, and was cleared when the new band took
       it. The existing frames of the bands run had already left two freed
       slots locked in this mutant.
     - 12 of 12 pass
     - equal at every edge

Why the survivors remain
------------------------

The four survivors traced here are taken to be equivalent to the design for
every stream that the interface allows. For 26 this follows from the
structure alone. For the others it rests on the rules of the interface and
on the reading of the RTL below, which the equal traces support but do not
prove.

* 5: the band finder writes a table only while search_busy is low, and no
  search can start until row 12 of the frame, long after the write. The
  mutant therefore differs only while a search runs, where its pending flag
  toggles at each search-clock edge. The search phase has a fixed length,
  and a search that is stopped by a stream error stops before that phase,
  while the search clock is off. The flag thus ends every search in the
  same state, and no count is moved.
* 18: the mutant writes every word that slot 3's search reads, which each
  search that finishes writes again later in the same row (reads lead the
  writes by about five words). A search stopped part-way leaves words
  changed, but the interface then makes the stored profile invalid, so the
  next measurement is invalid whatever it reads, and its search rewrites
  every word before a valid measurement can use one.
* 26: the settle register only enables the rebuild of the override's
  block-row ranges from the active table. The table changes only at the
  edge that also raises table_update, which opens the window in both
  designs, so the mutant's window, which stays open, reloads the same
  values.
* 29: slot_kept reaches only the tracker, where it decides whether a slot
  that leaves the table is cleared. Every reader of an empty slot's tracker
  is masked by the table. The status reads zero for an empty slot, the band
  finder's miss test needs an occupied slot, and the override looks up only
  slots that own block rows in its field's copy of the table. An empty slot
  comes back only as a new band, which clears its tracker in both designs.
* 7 acts only with test_mode or scan_en high (*Mutant survivors: port
  traces against the design*).

The mutant check therefore still stands at 25 of 30, and sign-off's own
mutant check was not run again.

Design fault: two table writes before one count
-----------------------------------------------

A variant of the tracker scene fails on the design from seeds 1, 2 and 3.
In it the band is not found in the frame before the cut frame but is still
measured in agreement, so by the interface's rules that frame is a miss
(seed 1)::

    [tracker_two_writes] ring byte 2 of run '{'h0, 'h26, 'h7e}: read 0x83, expected 0xb

SLOT_STATE of slot 0 reads an agreeing run of four and no miss, where one
miss and no agreeing frame are expected. The tracker takes the found, kept,
cleared and error flags of each table write into a single set of registers
and makes the count three cycles later. The second write, two cycles after
the first, overwrites the flags, so the complete frame is counted with the
cut frame's error flag, which counts by the measurement alone. A found band
gives the same count under both rules, which is why the bench's scene
passes. The RTL is frozen and was not changed. A fix could hold a table write in
the band finder until the tracker has counted the one before, or keep the
flags of each write in the tracker until its count.

The variant is kept as a run of its own, ``tracker_two_writes``, which is
not among sign-off's twelve runs and fails on the design. It is listed as a
miss in ``signoff/pending`` and repeated by ``make -f tb/tb.mk
bench-misses``. It locks the band at the last row in frames 1 to 8, hides it
in frame 9 and cuts frame 10 after 64 beats of row 0, and fails from seeds
1, 2 and 3 with the line above (cycle 94,211 at seed 1).
