Mutant survivors: port traces against the design
================================================

What was run
------------

``make mutant-traces`` and ``make mutant-traces-fails``
(``scripts/mutants/traces.sh``), on the RTL of the final design (the RTL is
unchanged since the route-early-lift run). The script builds each survivor of
sign-off's all-modules draw by hand into a copy of ``rtl/``, copies the bench
with one addition, a print of ``m_mv_tdata``, ``m_mv_tvalid``, ``m_mv_tuser``
and ``m_mv_tlast`` at every rising edge of core_clk and of ``ring_out_data``
and ``ring_out_valid`` at every rising edge of ring_clk, and compares the
printed values of all twelve runs line by line with those of the unchanged
design. ``scan_out`` is tied low in the RTL and is not printed. The build
flags are the bench's (Verilator, random X starts and assignments, the same
seed for both designs).

Survivor 7 acts only through the clock gates' test enable, so it and the
design it is compared with run with ``test_mode`` tied high in the bench
copy. In that mode the three reset runs stop with the same error on both
designs ("vector ... left after 2 cycles"), because ``test_mode`` takes the
resets straight from the pins while the bench expects the synchronizers'
delay. Their traces up to the stop are compared as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant (sign-off's number)
     - Change
     - Bench runs
     - Port values
   * - 5
     - band_tracker: ``update_pending`` inverted in
       ``update_pending && search_busy``
     - 12 of 12 pass
     - equal at every edge of all 12 runs
   * - 7
     - the profile root gate's test enable stuck at 0 (test_mode high)
     - 9 pass, the 3 reset runs stop as the design's do
     - equal at every edge of all 12 runs
   * - 18
     - sad_search: slot 3's SRAM write enable stuck at 1
     - 12 of 12 pass
     - equal at every edge of all 12 runs
   * - 26
     - vector_override: bit 0 of the settle register's next value inverted
     - 12 of 12 pass
     - equal at every edge of all 12 runs
   * - 29
     - band_finder: ``slot_found | held_keep`` stuck at 1 in ``slot_kept``
     - 12 of 12 pass
     - equal at every edge of all 12 runs

The twelve runs print 13.7 million port samples in functional mode (6.9
million in the full-load run).

The comparison was seen to fail on a bad input: mutant 12 of the same draw
(``beat_valid`` of the edge unit stuck at 0), which sign-off's runs catch,
differs from the design in all twelve runs ("the port comparison finds
mutant 12, as it must").

What it means
-------------

None of the five survivors changes a port value in any of the bench's
stimuli, including the invalid cycles, so no stricter check of the existing
runs would catch one. The reasons that no legal stream reaches them are
given for each in the pending row of the mutants check. They were found by
reading the RTL: the tracker's wait only matters for a table update during
a search, which the band finder never writes; every word that slot 3's
search reads is rewritten in the same row; the override's range registers
reload the same table while the settle window stays open; a freed slot's
tracker state is masked in the status and cleared when the slot is reused;
and every register behind the profile gate changes only on edges that its
enable already passes. These are arguments, not proofs: sign-off's proofs of
all five ended undecided.

The all-modules draw therefore stays at 25 of 30 (26 needed) and the check
stays open. Neither the design nor the draw was changed.
