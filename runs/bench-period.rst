Testbench and power scripts at the configured period
====================================================

The testbench fixed core_clk at 1.0 ns and ended any run whose +period_ns
differed by more than 0.1%, and the power windows passed +period_ns=1. A
faster grade at 0.909 ns is to be built from release 1.2's sources and
bench, so both now take the period they are given (70d5eac, 1a55a4d).

Change
------

The bench reads +period_ns before any process starts (1.0 ns when none is
given) and derives every core clock edge, wait, watchdog and settle time
from it. Its figures stay in cycles. The settle time of a transfer between
the clocks is 60 ring cycles in whole core cycles (600 at 1.0 ns, 661 at
0.909 ns), a reset's random offset into a cycle is at most 40% of it, and a
random core cycle within one ring cycle is drawn from the whole core cycles
that a ring cycle holds (10 at 1.0 ns, 11 at 0.909 ns). ring_clk stays at
10 ns with its random phase.

Three things were found on the way:

- A delay that is not a constant makes Verilator 5.046 schedule the whole
  design for a #0, since it cannot see that the delay is nonzero, and
  sign-off builds the bench without ``--no-sched-zero-delay``. With the
  core clock alone on a variable delay, the override run took
  5,365,258,267 instructions (callgrind) against 3,925,448,398, 37% more.
  Every delay is therefore still a constant. The core clock comes
  from a generator for each low phase from 250 to 1,000 ps, of which only
  the matching one runs, and class waits are built from constant steps
  (binary steps under 1 ns, then whole ns as before). At 1.0 ns these are
  the same steps as before.
- Timing is noisy on this machine (the same binary's bands run took 2.0 to
  2.9 s of CPU), so costs were counted with callgrind on the override run:
  3,925,448,398 instructions before the change and 3,949,611,040 after it
  (0.6% more).
- Inside an integer cast, Verilator read ``$realtime`` as whole ns, so the
  first version's alignment to the next falling edge was up to 1 ns off and
  the runs' stimulus moved. The time now goes through a real variable.

A period that is no whole number of ps, or one outside the generators (500
to 2,001 ps), ends the run at once. ``make -f tb/tb.mk bench-period-fails``::

    a run given a period of 0.9095 ns fails, as it must
    a run given a period of 3 ns fails, as it must

The power windows run at the period of the design's first clock in
design.json. The power script reads each window's clock period back from
its length and cycle count, and the SDC's core_clk period, and stops before
its analysis where either differs from the configured period by more than
0.1%. A frame's period stays in ns (8,333,333 at 4K120, 16,666,667 at 4K60),
since only the frame rate sets it. ``make power-period-fails`` on release
1.0's window logs::

    POWER FAIL idle.idle: the bench's core_clk period is 1.0000 ns, the configuration gives 1.1000 ns
    power-period-fails: window logs at 1.0 ns were rejected against a configured 1.1 ns

``eco/bench.patch`` and ``eco/eco2_bench.patch`` no longer applied to the
changed tb.mk and soak script. They were brought to the new lines with the
same content, and their own added runs also take ``$(PERIOD_NS)``; the
patched copies equal a three-way merge of the old patches onto the new
sources.

Nothing moves at 1.0 ns
-----------------------

The twelve runs of each release were built and run by ``make -f
tb/tb.mk bench`` from the sources of 05e3ab9 and of the changed bench, in
the project's folder and in release 1.1's and 1.2's patched copies. Every
log is the same, line for line, once Verilator's closing report (wall and
CPU time) is left out: 12 of 12 for each of the three releases. The
workload's figures are 2.0000 pixels a cycle, 241 band-update cycles and 4
override cycles, with the window from 1,158,540.0 to 6,250,322.0 ns.

The power runs of all three final databases at 70d5eac (release 1.0 by
``make power POWER_DB=build/flow/final/band_detector.odb``, releases 1.1 and
1.2 by the same target in their patched copies) give the same report, in
every figure and table, as the last runs on the same databases, and the
same results file but for the checkout and the new period line. Every
window's ``POWER WINDOW`` line, with its start, end and cycles, is the same.

.. list-table::
   :header-rows: 1

   * - Release, database
     - Idle
     - Partial load
     - Full load
     - Compared with
   * - 1.0, f94662833c26
     - 221.3 µW, 14.1%
     - 849.5 µW, 54.1%
     - 1,570.5 µW
     - run at ce2e831
   * - 1.1, bc9ff1c6a66c
     - 221.3 µW, 14.1%
     - 849.5 µW, 54.1%
     - 1,570.5 µW
     - run at c99e536
   * - 1.2, 13f8876925b1
     - 221.3 µW, 14.1%
     - 849.5 µW, 54.1%
     - 1,570.5 µW
     - eco2-clean part 3, d62b46d

Trial at 0.909 ns
-----------------

The twelve runs of release 1.2's copy, ``make -f build/eco2/src/tb/tb.mk
ROOT=build/eco2/src bench PERIOD_NS=0.909``, each passed (BENCH PASS, no
error). No design or configuration for the grade was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles at 1.0 ns
     - Cycles at 0.909 ns
     - Checks at 1.0 ns
     - Checks at 0.909 ns
   * - workload
     - 6,283,443
     - 6,283,709
     - 49,640
     - 49,640
   * - partial
     - 725,593
     - 725,854
     - 2,644
     - 2,644
   * - idle
     - 161,963
     - 162,213
     - 493
     - 493
   * - ring
     - 161,575
     - 163,204
     - 2,088
     - 2,088
   * - bands
     - 1,494,149
     - 1,494,544
     - 10,055
     - 10,052
   * - tracker
     - 2,337,228
     - 2,342,077
     - 27,030
     - 27,030
   * - override
     - 532,090
     - 532,165
     - 5,430
     - 5,430
   * - errors
     - 720,946
     - 721,122
     - 6,684
     - 6,684
   * - gaps
     - 390,726
     - 390,833
     - 3,360
     - 3,360
   * - core_reset
     - 554,386
     - 560,863
     - 9,178
     - 9,178
   * - ring_reset
     - 488,126
     - 493,822
     - 7,861
     - 7,861
   * - both_resets
     - 580,636
     - 585,527
     - 9,141
     - 9,148

The workload's figures are the same in cycles at 0.909 ns: 2.0000 pixels a
cycle, 241 band-update cycles and 4 override cycles, with the window from
1,053,181.0 to 5,681,610.9 ns. Runs that wait on the ring take more core
cycles, since a ring cycle holds more of them, and the random draws of
bands and both_resets then give a few checks more or fewer.

Not run at 0.909 ns: gate-level runs, coverage, mutants and power, which
belong to the grade's own sign-off.
