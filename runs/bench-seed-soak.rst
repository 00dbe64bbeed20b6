Bench soak: the twelve runs from 400 seeds
==========================================

What was run
------------

The twelve bench runs of the final RTL, each from Verilator seeds 1 to 400
(``+verilator+seed+N``, which reseeds the bench's ``$urandom`` and so the
pixel noise, text offsets, gaps, reset instants and ring traffic), twelve
runs at a time. Sign-off runs the bench from seed 1, its mutant runs from
seed 1 and its gate-level runs from seeds 1, 2 and 3, so until this soak
the bench had been run from three seeds only. The soak is now
``make -f tb/tb.mk bench-soak SOAK_SEEDS=400 SOAK_JOBS=12``
(``scripts/bench/soak.sh``); ``bench-soak-fails`` shows it failing on a copy
of the RTL whose edge unit passes no beat on (all 24 runs of seeds 1 and 2
fail).

Bench of c46e03b: 19 of 4,800 runs failed
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Failed seeds
     - Message
     - Cause
   * - bands
     - 18 of 400 (42, 90, 96, 103, 135, 143, 148, 164, 173, 202, 224, 241,
       246, 276, 292, 312, 313, 340)
     - scene did not reach its case: band at rows 91 to 102 locked
     - The scene that sets up four locked bands gives the 12-row band
       exactly enough frames to lock (frame 7). With some noise and text
       offsets its first valid measurement read 17 quarter pixels for a
       speed of 20, the next one missed the agreement threshold, and the
       band locked one or two frames late. The design's results matched
       the model's in every frame; only the scene's own check of its
       set-up failed.
   * - both_resets
     - 1 of 400 (362)
     - ring_out_valid is high while the ring is in reset
     - A race in the bench. ``both_at`` with no ring delay starts from a
       rising edge of ring_clk and waits 10 ps times a random number from 0
       to 400 before it asserts ring_rst_n. A draw of 0 asserted the reset
       in the same instant as the rising edge, which then still loaded
       ring_out_valid, while the bench's check of the next cycle expects
       that edge to have cleared it. Every other reset in the bench starts
       from a falling edge.

Neither failure is a difference between the design and the model.

Changes to the bench
--------------------

- The scene's seven frames take fixed noise seeds and fixed text offsets,
  the values that seed 1 draws, and the same number of values is still
  drawn, so that the rest of every run is unchanged.
- A ring reset in ``both_at`` is asserted 1 ps later when its wait would
  end on a rising edge of ring_clk (``off_rising_ps`` in ``tb_env_pkg``).
  A core reset there always starts from a falling edge of core_clk
  (``core_cycles``) and was not changed.

From seed 1, with ``+verilator+rand+reset+1`` as in sign-off's mutant
runs and without it as in its bench runs, the logs of all twelve runs of
the changed bench are equal, line for line, to those of the bench before,
so sign-off's bench, coverage and mutant runs see the same stimulus. Its
gate-level runs from seeds 2 and 3 get the scene's fixed content in the
bands run. Seed 362's both_resets run
passes with the change, its ring reset asserted 1 ps after the edge.

Bench after the changes
-----------------------

All twelve runs from seeds 1 to 400 with the changed bench, by
``make -f tb/tb.mk bench-soak SOAK_SEEDS=400 SOAK_JOBS=12`` at 881199c:
4,800 of 4,800 passed, 400 for each run, in 16 minutes with the build.
