Design review
=============

The plan was reviewed against the specification's targets before design work,
by working concrete cases through it. Rows R1 to R10 are the faults found
there. Rows C1 to C6 were found later, by reading the plan against the
specification. Their fixes are part of *Band detector interface*, except the
fix of C2, which is inside the SAD search (*Band detector specification*, SAD
search). Rows E1 to E5 come from the same kind of review of the plan for
release 1.1, the functional ECO on release 1.0, rows F1 to F4 from the
review of the plan for release 1.2, the functional ECO on release 1.1, and
rows G1 to G5 from the review of the plan for release 1.3, the 1.1 GHz
grade.
Each row names the testbench run or physical run that covers it, and its
status gives the result and the commit or run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 14 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the override's root gate closed, the first vector of a field is
       captured at edge 0 but the gate first passes edge 2, so the lookup
       stage misses it and the field loses its first vector and tuser. Video
       loses the tuser beat of the first frame after idle in the same way.
     - high
     - Capture registers sit behind leaf gates enabled by their own tvalid
       pin. Root gates open one stage ahead of the data. Every gate stays
       open during reset and until the valid bits behind it have cleared.
     - gaps, override, core_reset, on RTL and netlist
     - passes on RTL (bench at 7d8aa88); gate-level simulation not yet run
   * - R2
     - A band at rows 1000 to 1127 owns block rows 62 to 70. A per-block-row
       arrival rule lets row 62 arrive before the band is measured, so in the
       frame that locks the slot rows 62 to 69 pass and row 70 is replaced.
     - high
     - The arrival rule is per band (every vector of its block rows at least
       2,500 cycles after its last beat). The slot is looked up once per block
       row, and rows and settings are copied at s_mv_tuser.
     - override
     - passes (override, bench at 7d8aa88)
   * - R3
     - A locked ticker at v = -16 quarter pixels is missing for one frame. It
       either loses its slot, or is compared with a two-frame-old profile,
       measures -32 and moves v to -20, so correct vectors are replaced.
     - high
     - A slot whose band is missing is held with its old rows, and measured,
       until its third miss. A per-slot bit marks a profile written in the
       previous frame, and any other measurement is invalid.
     - tracker, bands
     - passes (tracker, bands, bench at 7d8aa88)
   * - R4
     - Status crosses with a toggle that flips once a frame. After a core
       reset the ring keeps the old status after an even number of frames
       and takes the cleared one after an odd number.
     - high
     - One fresh snapshot crosses when either reset ends.
     - core_reset, ring_reset, both_resets
     - passes (reset runs, bench at 7d8aa88)
   * - R5
     - At 4K120 the SAD lanes run 0.1% of the time, so full load is about
       1 mW. Free-running capture flops, the ungated branch to the west pins
       and LVT or SLVT leakage put idle at 20 to 28% and partial load at 57 to
       61%.
     - high
     - Capture registers gated by their own tvalid, the edge unit gated by
       beat, RVT logic with LVT flops and clock cells, SLVT only on listed
       paths, and TT leakage at most a third of the idle allowance. Every
       register that need not see each core_clk edge sits behind a root
       gate (*Power on the ungated clock*).
     - workload, partial and idle with the power script
     - passes on the synthesized netlist after the fix at 79a63c6 (idle 11.8%, partial load 52.3%, estimate; 28.1% and 61.3% before), fails on the routed design with the tree of 35d8440 (28.8% and 61.8%, extracted), where 52 buffers on the free-running clock take 411 µW at idle. The tree of 3ac7dae gives 16.8% and 55.4% at placement (cts-idle-power)
   * - R6
     - At SS a root gate (23 to 30 ps), an ICGx1 leaf gate driving its
       registers (168 to 213 ps) and a 300 ps LVT tree add up to 355 to 450 ps
       against the 350 ps cap.
     - medium
     - Insertion budget of 30 ps for the root gate, 200 ps for the tree and
       100 ps for the leaf gate. Strong root gates at the clock pin, leaf
       gates of ICGx4DC or stronger, LVT clock buffers with wires on M5. The
       lanes had no leaf gates, and their enable from C2 is held to the same
       leaf budget.
     - clock-tree latency report
     - passes on the final routed design (0acddb1), extracted, nominal: insertion 339.6 ps at SS, 254.7 at TT and 218.6 at FF, skew 72.4, 52.6 and 56.0 ps (make targets; route-early-lift). The first tree reached 437 to 546 ps (cts-first-tree)
   * - R7
     - The strip under the 84 µm macros is 59 µm tall and at most 113 µm
       long (about 6,400 µm²), against 4,100 to 4,700 µm² of lanes, tree and
       divider before repair, with the override, clock control and ring node
       also planned there.
     - medium
     - The lanes run in lane order from the east edge westward under the
       42 µm macros. Clock control and the ring node move out of the strip.
     - placed trial (density map and global-route overflow)
     - passes at placement: even density, no global-route overflow (place-first-trial, route-first-trial)
   * - R8
     - A locked band at rows 1000 to 1127 updates its speed and its vectors
       are replaced, then a line at row 1500 ends short. A rule that the
       error frame updates nothing cannot be kept, and a tuser inside a last
       row leaves a profile that is half from each frame.
     - medium
     - The error rule applies from the error on. Earlier bands keep their
       updates, the frame's table is discarded, and a slot whose last row was
       cut has its profile marked invalid.
     - errors
     - passes (errors, bench at 7d8aa88)
   * - R9
     - A line limit written as 240 words, read in the edge unit's eight-pixel
       words, drops beats 960 to 1919 of every 4K line, so a ticker in the
       east half is never found.
     - medium
     - The limit is stated once, in beats. Beats after the 1,920th of a line
       are dropped and flagged.
     - workload (line length 3840, east bins measured), errors (1,921 beats)
     - passes (workload, errors, bench at 7d8aa88)
   * - R10
     - A 12-row band at rows 16k - 5 to 16k + 6 has its middle row in block row
       k, and the next band, from row 16k + 8, covers eight rows of block row
       k, so both claim it.
     - medium
     - A block row belongs to the slot that covers at least eight of its rows.
       A slot that covers eight rows of none claims the block row holding
       more of its rows, unless another slot owns it.
     - override
     - passes (bands, bench at 7d8aa88)
   * - C1
     - Slots 0 and 1 hold rows 1800 to 1829 and 1840 to 1869. The gap fills
       and one band, rows 1800 to 1869, is the best match for both. Either
       both take it, or slot 1 is held inside it and row 1840 erases slot 0's
       sums, and both need the one search at row 1869.
     - high
     - Each new band matches at most one slot, largest overlap first, and on
       a tie the lower band first, then the lower slot. Any other slot that
       overlaps a new band is freed, not held.
     - bands
     - passes (bands, bench at 7d8aa88)
   * - C2
     - The SAD lanes load on every edge that their root gate passes, and the
       gate stays open while valid bits remain. A one-cycle tvalid gap in a
       band's last row moves the shift line one bin too far and adds a
       difference that belongs to no beat.
     - high
     - The bins carry a valid bit, and the shift line and accumulators
       advance only on valid bins.
     - gaps
     - passes (gaps, bench at 7d8aa88)
   * - C3
     - A static caption locked at v = 0 over a still background disappears.
       Its held slot measures m = 0, which agrees, while the band is not
       found. If the agreement clears the miss run and the frame end adds
       one, the run never reaches three and the lock stays.
     - high
     - Lock and misses are counted once per frame, at its end. A frame in
       which the band was not found is always a miss, whatever the
       measurement.
     - tracker
     - passes (tracker, bench at 7d8aa88)
   * - C4
     - With the configuration sent by a toggle, one update leaves the toggle
       at 1 and a ring reset makes the core see a change. After two updates
       the same reset changes nothing, and the ring reads back reset values
       that the core is not using.
     - high
     - The ring always sends its configuration once when its reset ends, and
       the reset is four ring_clk cycles so that the handshake settles first.
       The core takes the set at its next frame start. Otherwise the set is
       sent only by a write to UPDATE or when the core asks after its reset.
     - ring_reset
     - passes (ring_reset, bench at 7d8aa88)
   * - C5
     - The override reads lock and speed at each block row. Field N + 1
       reaches block row 13 after luma frame N + 2 has given slot 0 to
       another band, so the vectors of band A pass unchanged.
     - medium
     - At each luma frame start the override saves every slot's lock and
       speed, and a field still running uses the saved values. The latest
       field start and end are stated relative to the luma frames.
     - override
     - passes (override, bench at 7d8aa88)
   * - C6
     - A ring reset released in mid-packet makes a data byte 0x00 look like a
       hop count for this node, so a register is overwritten and the rest is
       forwarded.
     - medium
     - Packets are separated by at least one idle cycle. After its reset the
       node discards bytes, and forwards none, until it has sampled
       ring_in_valid low, and the last cycle of the reset counts.
     - ring_reset, ring
     - passes (ring_reset, bench at 7d8aa88)
   * - E1
     - The patched RTL draws nearly the same 30 mutants, survivor 5 (the
       tracker's wait for a running search) stays redundant, and the pending
       row of band_detector covers only that configuration, so
       band_detector_eco1 ends SIGNOFF FAIL at 25 of 30.
     - high
     - The ECO's configuration is judged on its own, and a miss of it gets
       its own pending row with its figure. A test is aimed at each survivor
       of the new draw that earlier work did not cover.
     - sign-off of band_detector_eco1 (mutants), runs/eco1-bench.rst
     - passes: the draw on the patched RTL catches 26 of 30 with the scene aimed at survivor 5 (runs/eco1-bench.rst)
   * - E2
     - The finish stage writes build/flow/final and the view script
       build/flow/views, which band_detector.toml signs off, so an ECO in
       release 1.0's folder would compare the patched layout with the
       unpatched netlist, and the frozen check would compare the ECO with
       itself.
     - high
     - The ECO builds under build/eco1 from a copy of release 1.0's final
       database, which is also the frozen start, with targets named eco1-*.
       The ring-input hold margin and the Liberty change are scripts in eco/.
     - release 1.0's final database keeps its checksum after make signoff
       builds both releases
     - passes: after make signoff built both releases, release 1.0's final database still has sha256 f94662833c26 (runs eco1-clean and eco1-clean2)
   * - E3
     - The router also moves neighbouring wires and clock trunks, so a
       nets-rerouted goal counted from the patch fails, and the thin clock
       margins can be lost.
     - high
     - Every net but the changed ones is held as a special net while they
       are routed, new cells go to sites under no M1 or M2 wire, what moved
       is measured from the DEF files, and the goal is set from a trial of
       the stage.
     - eco1-moved, make targets and sign-off's clocks check on the ECO's
       database, the frozen check's figures
     - passes: no clock net and no base net but the 13 whose pins changed was routed again, sign-off's routing and DRC checks are clean, and the clock-pin slew (57.2 ps), insertion and skew are release 1.0's (trial 9 of runs/eco1-route.rst, run eco1-clean2)
   * - E4
     - A patch copied from the resynthesised netlist sweeps dead base gates,
       and legalisation can move or resize base cells, while the frozen
       placement check counts every removed or moved start cell.
     - medium
     - The change is made by instance and net names, and new cells go into
       filler sites without legalisation. The stage's own report lists the
       added cells, and no start cell is removed, resized or moved, so the
       frozen table lists no exception.
     - sign-off's frozen check
     - passes: the frozen check passes with no exception, and its figures are the goals (11 cells added, none removed, resized or moved, 24 nets routed)
   * - E5
     - New tracker flops on a search-clock leaf miss the first write, and
       about 28 sinks on the table-write leaf gate break the 16-sink rule.
     - medium
     - The fix holds band_finder's table write while the tracker's count is
       pending: one OR in the RTL, a NAND3 and an OR2 in the layout, and no
       register, clock sink or scan cell.
     - the two-write cases in the tracker run of the patched copy, and the
       scan shift through every chain of the ECO's database
     - passes: the two-write cases pass on the patched copy and fail on release 1.0 (runs/eco1-bench.rst)
   * - F1
     - The fold makes the three-end cases pass on mutant 5 too (the
       tracker's wait for a running search), which release 1.1's draw
       caught only through the overwritten flags, so the draw on the
       patched copy can end at 25 of 30, and the bad-copy check of the
       three-end cases, which used the mutant-5 copy, starts to fail.
     - high
     - The mutant draw of band_detector_eco2 runs on the patched copy as
       soon as its bench passes, before any layout work, and each survivor
       gets an aimed test where earlier work tried none. The design and the
       draw are not changed. A miss stays as its own pending row, and the
       three-end cases take release 1.1's RTL as their bad copy.
     - sign-off of band_detector_eco2 (mutants), make -f tb/tb.mk
       bench-three-ends-fails in the patched copy
     - misses: the draw on release 1.2's copy catches 25 of 30, with survivor
       5 back, and stands in signoff/pending; the three-end cases fail on
       release 1.1's RTL as their bad copy (runs/eco2-bench.rst)
   * - F2
     - Every table write lands within about 110 cycles of its frame end
       and a line has at least 256 beats, so a frame that ends inside a
       wait is early or has the detector off. State for complete frames or
       length changes there would be unreachable, lower coverage, leave
       mutants and, as new flops, change the clock tree and scan chains.
     - medium
     - The specification states the bound. The fold keeps pending_enabled
       low once any folded frame had the detector off, one flop's next
       state and no new flop, and the testbench asserts at every fold that
       the folded frame had no complete line.
     - the three-end cases of the tracker run in the patched copy, with
       runs of two to many frame ends of both kinds in one wait, and the
       bound's assertion with its bad copy
     - passes: 25 fold cases pass on release 1.2's copy and the six with a
       detector-off end before an early one fail on release 1.1's RTL; the
       fold check fails a run on a copy whose write waits 512 cycles more
       (runs/eco2-bench.rst)
   * - F3
     - Release 1.1's stage keeps its two cap points as globals that its
       held-net loop needs, and its stamp hashes only its start, its
       script, the finish script and the constraints, so a shared file of
       procedures edited later would leave build/eco1 at bc9ff1c6a66c while
       a clean make signoff rebuilt release 1.1 differently.
     - medium
     - Release 1.1's script stays as it is, and release 1.2's stage has its
       own script, with every file that it sources in its stamp. make
       signoff fails when release 1.0's or 1.1's final database differs from
       its released checksum.
     - the clean run's checksums of all three releases
     - passes: release 1.1's script is unchanged, and in the clean run
       eco2-clean make signoff rebuilt release 1.0 to f94662833c26 and
       release 1.1 to bc9ff1c6a66c and checked both, and built release 1.2
       to e55aa8b98d04, as trial 3; part 3 of the run, resumed at d62b46d,
       checked both again and built release 1.2 to 13f8876925b1, as trial 4
       (runs/eco2-clean.rst)
   * - F4
     - CI took 17 min 34 s with release 1.1's bench, which alone took 81 s
       of sign-off on 4 cores besides its copy and build, so a third bench
       would put CI at or over its 20-minute aim.
     - low
     - CI runs release 1.2's bench in place of release 1.1's, since release
       1.2's copy applies release 1.1's patches first, with the lock and
       design checks of all three configurations. Release 1.1's bench runs
       in its sign-off under make signoff.
     - a CI dry run with an empty HOME, with its time recorded
     - passes: dry runs with an empty HOME on an otherwise idle machine
       passed in 18 min 4 s (430e02b) and, with the flow lane's two mode
       reports side by side, in 17 min 59 s (0965701). Missed: 34c49c5 in
       22 min 11 s on an idle machine with the reports one after the other,
       and, with other runs sharing the machine, 64caf51 in 22 min 34 s,
       bb47363 in 20 min 59 s and fcf4ebf in 23 min 11 s (release notes,
       Landing checks)
   * - G1
     - The bench fixed core_clk at 1.0 ns and ended any run with another
       +period_ns, and the power windows passed +period_ns=1, so a grade at
       0.909 ns could not run its bench, gate-level, coverage, mutant or
       power checks.
     - high
     - The bench takes its period from +period_ns (1.0 ns by default) and
       derives every edge, wait and time-out from it, with every delay still
       a constant; the power scripts take the period from design.json.
     - the twelve runs of all three releases at 1.0 ns against the old
       bench, the power figures, and one full pass at 0.909 ns
     - passes: all 36 logs identical at 1.0 ns, the power reports of all
       three releases unchanged, and all twelve runs of release 1.2's copy pass at 0.909 ns
       (runs/bench-period.rst)
   * - G2
     - A full build of the grade brings back release 1.0's ring-input hold
       miss and Liberty load error.
     - high
     - The grade's flow repairs the ring inputs' hold and writes its Liberty
       with the corrected writer.
     - both checks on the grade's final database
     - passes on the grade's first final database c7d3397353a8: ring-input
       hold +15.4 ps in func and +20.7 ps in shift at FF with an ideal
       driver, Liberty within tolerance at SS and FF (runs/grade-build.rst);
       the clean run is still to come
   * - G3
     - The grade's idle budget needs an 8% cut of the ungated clock network.
     - medium
     - 0.85 × leakage + 0.835 × ungated-network power at most about 168 µW
       at 1.1 GHz and TT.
     - the three power figures of the grade, placed and final
     - estimate passes: idle 13.8% and partial load 53.9% on the grade's
       clock tree stage at 1.1 GHz, 0.85 × 33.5 + 0.835 × 154.3 = 157 µW
       (runs/grade-build.rst); final database idle 13.6% and partial load
       53.8%, 0.85 × 33.5 + 0.835 × 143.9 = 148.7 µW
   * - G4
     - Frame periods in cycles would enter a formula in ns, and the idle
       ratio would read 16.4% against a true 15.1% at 0.909 ns.
     - medium
     - Frame periods stay in ns, and the power script checks every window's
       bench clock and the SDC against the configured period.
     - the power figures of releases 1.0 to 1.2 after the change, and the
       check on a wrong period
     - passes: the figures of all three releases are unchanged and make
       power-period-fails rejects its logs against 1.1 ns
       (runs/bench-period.rst)
   * - G5
     - ``make signoff`` compared the checksums of releases 1.0 and 1.1 only,
       while making the period a setting changes the inputs of release 1.2's
       stages, so a different database of release 1.2 would go unreported.
     - low
     - ``make signoff`` checks release 1.2's final database against
       13f8876925b1 beside the other two.
     - releases 1.0 to 1.2 rebuilt after the period became a setting, and
       the clean run's checksums
     - passes: releases 1.0 to 1.2 rebuilt to f94662833c26, bc9ff1c6a66c
       and 13f8876925b1 after the change (runs/grade-settings-rebuild.rst);
       the clean run is still to come
