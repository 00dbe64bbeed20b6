Release 1.2.1 bench: late block rows after a measurement into row 0
===================================================================

Cause
-----

The override saves every slot's lock and speed at the first table update
after a field's tuser, which *Band detector interface*, Vector override,
places just before the end-of-frame count of the field's luma frame. In
release 1.2, band_finder wrote the table as soon as search_busy fell.
search_busy falls with result_valid, while band_tracker loads staged and
measured at the next gclk_search edge and the speed at the one after. In the
cycle of result_valid, search_active has already fallen and staged has not
yet risen, so neither wake_search nor wake_tracker opens the search gate,
and the gate drops an edge. The speed then changed at the same core_clk edge
at which the override saved it, and the field kept the speed from before
the measurement. This happens only when the next tuser comes inside the
roughly 111 cycles in which a search of the frame's last rows still runs.

Fix
---

``eco/eco3_rtl.patch`` renames band_tracker's count_pending output to busy
and adds staged to it, and the top ORs it with search_busy into
band_finder's hold. The table write now waits until staged has fallen, which
is the edge at which the speed takes the result, so the saved values follow
every measurement that ended before the count, whatever the search gate
does. wake is busy, as before. The other reader of a low search_busy,
band_tracker's update_pending, already waits for staged in update_now. Its
hold term (update_pending and search_busy) would drop a count that a staged
result delays, but a count is made within a few cycles of a table write,
and no search can start in that time, since a band has at least 12 rows of
at least 256 beats. The patch asserts that update_pending and staged are
never high together.

Test
----

``eco/eco3_bench.patch`` adds the case late_field to the end of sign-off's
tracker run and as the run ``tracker_late_field``. Nine frames of 48 lines
of 256 beats without vertical blanking carry text on rows 20 to 47, which
moves 24 quarter pixels a frame until slot 0 locks at the count of frame 6,
and -40 in frame 8. Each field has three block rows of 2, 3 and 3 vectors of
(v + 100, 0). Block row 0 comes right after row 0, and block rows 1 and 2,
which slot 0 owns, 2,500 cycles after the band's last beat. The case checks
its own scene (slot on rows 20 to 47, locked at 24 in frame 7, a valid and
disagreeing measurement of -40 in frame 8 that moves the speed to 8, the
slot still locked with one miss, block rows 1 and 2 entering after row 0 of
frame 9 has ended) and the late block rows of fields 7 and 8 (0x00000018 and
0x00000008), besides the monitor's comparison of every vector with the
model. The model gives 0x00000008.

The bench's video source cannot start a frame in the cycle after the last
beat, so each frame starts 12 cycles after the previous frame's last beat.
A probe of a copy of the RTL put the result 109 cycles after the last beat,
the table write at 113 and the count at 116, so the case still reaches the
hazard.

Results
-------

Bench builds of the patched copy at 1 ns, by a separate build per RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2.1
     - Release 1.2's function
   * - tracker
     - pass, 2.9 s CPU
     - FAIL at field of frame 757, block row 1
   * - tracker_late_field
     - pass, 0.19 s CPU
     - FAIL, field of frame 8, block row 1
   * - The other eleven sign-off runs, tracker_two_writes, tracker_three_ends
     - pass
     - not run

The failure on release 1.2's function reads::

    [tracker_late_field] vector 0x0000006c from cycle 102118 (field of frame 8,
    block row 1) left as 0x00000018, expected 0x00000008

It is the same on release 1.2's patched RTL and on the copy that
``make -f tb/tb.mk bench-late-field-fails`` builds from release 1.2.1's RTL
with staged taken out of busy and kept in wake, which is release 1.2's
function. ``tracker_late_field`` passed on seeds 1 to 40, and the soak of
seeds 1 to 3 passed all 45 runs. The workload gives 2.0 pixels a cycle, 241
band-update cycles and 4 override cycles, as in release 1.2.
``make eco3-late-field-fails`` in the project's folder ended with "fails on
the copy with release 1.2's table hold, as it must". Sign-off's lock,
design, bench and coverage checks on band_detector_eco3 passed (16 of 16
bench items, build/signoff/eco3_function).

At the grade's core period
--------------------------

``make eco3-late-field-period`` (at bfc9ef2 with the target added, 29
December) builds the patched copy's bench and runs ``tracker_late_field``
at 0.909 ns: it passes. The same target then builds the copy with release
1.2's table hold and runs the case at 0.909 ns, which fails as at 1 ns::

    [tracker_late_field] vector 0x0000006c from cycle 102242 (field of frame 8,
    block row 1) left as 0x00000018, expected 0x00000008

The target's pass test, given the failing copy's log, reads it as a failure.

Not covered
-----------

- The search still running at the tuser is set up by the frame timing and
  not observed at the ports. "After the count" is checked as after the end
  of row 0 of the next frame, the interface's bound.
- One slot, one change of speed (24 to 8) in one direction, and fixed vector
  values, so the threshold path is not exercised by this case.
- The case runs at 64 lanes only. The bench's model is built with 64 lanes
  whatever the design's width, so it was not run at 40 or 66.
