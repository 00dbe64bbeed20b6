Release 1.2.1 ECO stage and sign-off
====================================

Stage
-----

``eco/eco3.tcl`` (commit 7d778d9) starts from a copy of release 1.2's final
database (sha256 13f8876925b1, ``make eco3-start``). Release 1.1's hold gate
``eco1_hold_gate`` (OR2x2) ORs search_busy with ``eco1_count_pending``, the
NAND3 ``eco1_count_gate`` of the QN of band_tracker's three count flops. In
release 1.2's netlist, wake_tracker is already the inverted AND4 of the same
three QN and staged's QN, which is release 1.2.1's busy. The stage checks
those cells and connections by name, moves the hold gate's B input to
wake_tracker, and removes the NAND3 with its net, which then drives nothing.
No cell is added, resized or moved, and six filler cells fill the NAND3's
sites at (52.758, 76.140).

The nets whose pins changed, wake_tracker and the three QN nets that fed the
NAND3 (``u_band_tracker/_0219_``, ``_0279_``, ``_0280_``), are routed with
every other net held, each routing round and its router check in an
OpenROAD session of its own (``eco/eco_route.tcl``, shared with release
1.2's stage). The rounds of ``make eco3-final``, 07:12 to 07:21 UTC on
29 December (build/eco3/flow/reports/eco3.rpt):

.. list-table::
   :header-rows: 1

   * - Round
     - Markers in the window
     - On routed nets
     - New caps on held line ends
   * - 1
     - 8
     - 3 (corner spacing on M3 between _0279_ and search_busy,
       u_register_ring/net3552 and net5866)
     - 3
   * - 2
     - 1
     - 1 (corner spacing on M4 between _0280_ and u_register_ring/_0383_)
     - 1
   * - 3
     - 0
     - 0
     - 0

The five other markers of round 1 lie on result_valid alone, a held net
that the stage does not route, and are not there in round 2. Sign-off's
routing and DRC checks below are clean. The router check ended with 0
markers and 0 antenna violations. The stage's own timing on its extracted
wires read setup +79.1 ps and hold +10.9 ps at SS, setup +246.6 ps and hold
+9.3 ps at FF.

The final database has sha256 f8bace68fd9d
(build/eco3/flow/final/band_detector.odb). ``make eco3-final`` in a build
folder of its own (``ECO3_DIR=/var/cache/castine-sbd/eco3_repro``, 16:42 to
16:52 at 3092718, from the same start) wrote the same database, byte for
byte, and a GDS that differs only in the dates of its structures' headers.
``make signoff`` now checks the database's checksum. ``make eco3-moved`` reads from the
start's and the final DEF: cells added 0 (6 fillers), removed 1
(eco1_count_gate), resized 0, moved 0; nets removed 1
(eco1_count_pending), rerouted 4, clock nets rerouted 0, supply nets changed
0. runs/eco3-final.png is the layout picture (placement density) of this
database.

Sign-off
--------

``signoff run signoff/band_detector_eco3.toml -j 8 --record --out
build/signoff/eco3`` at 7d778d9 with the goals edit of 3092718, 15:59 to
16:21 UTC on 29 December::

    PASS  frozen       7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN band_detector_eco3 (not signed off): 28 passed; open: mutants;
      not applicable: antenna, rebuilt, levels, faults, record

The first run of the same command, 15:06 to 15:26, failed the goals on
nets_rerouted, 5 against 4. The frozen check counts eco1_count_pending,
whose wires go with the removed NAND3, besides the four routed nets (a
comparison of every net's wires in the start's and the final database
found those five and no other). The goal is now 5, with that reason in the
configuration.

``signoff run signoff/band_detector_eco3.toml --release -j 6 --out
build/signoff/eco3_release``, 16:05 to 16:31, with the figures that the
recorded run wrote::

    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL band_detector_eco3 (not signed off): 29 passed; failed: mutants;
      not applicable: antenna, rebuilt, levels, faults

Every check but the mutant draw passed in both runs. The draws in both gave
25 of 30 with survivors 5, 7, 18, 26 and 29, and 18 of 20 in control. In
both, survivor 7's set-aside analysis stopped again under its 15 s CPU
limit, in pdr at frame 4 after 3.8 s of pdr in the first and at frame 14
after 8.2 s in the second (mutants/proofs/spread7.log). The draws of
releases 1.0 and 1.2, tried again the same afternoon with ``--only
mutants``, gave their rows' 25 of 30 and stopped there in pdr at frame 11.

Margins against release 1.2
---------------------------

Release 1.2's figures are those that the README gives for it, from part 3
of runs/eco2-clean.rst. For setup and hold, sign-off's slack check was run
again on release 1.2's final database in this folder (``--only slack
--out build/signoff/eco2_slack``), and it gave the same +78.883 ps and
+9.285 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
     - Held
   * - Setup at SS, func
     - +78.883 ps (m_mv_tdata[14])
     - +78.873 ps (m_mv_tdata[14])
     - **no, 0.010 ps less**
   * - Hold at SS, TT, FF
     - +10.912, +9.880, +9.285 ps
     - +10.913, +9.890, +9.296 ps
     - yes
   * - Ring-input hold at FF, ideal driver, func and shift
     - +18.7 and +32.5 ps
     - +18.7 and +32.5 ps
     - yes
   * - Clock-pin slew at TT
     - 57.2 ps
     - 57.2 ps
     - yes
   * - Insertion and skew at SS (make targets)
     - 339.6 and 72.4 ps
     - 339.6 and 72.4 ps
     - yes
   * - Static IR drop, VDD and VSS
     - 1.19%
     - 1.195% and 1.164%
     - yes
   * - Idle and partial-load power
     - 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5)
     - 14.1% and 54.1% (221.3 and 849.5 µW of 1,570.5)
     - yes
   * - Band update, throughput, override
     - 241 cycles, 2.0 pixels a cycle, 4 cycles
     - 241 cycles, 2.0 pixels a cycle, 4 cycles
     - yes
   * - Liberty against the block, worst difference
     - -2.27 ps transition (scan_out[15])
     - -2.27 ps at SS, -1.00 ps at FF (scan_out[15] transition)
     - yes
   * - Instances in the netlist view, wire length
     - 53,673; 315,075 µm
     - 53,672; 315,072 µm
     - one cell fewer

The setup miss is listed and not mended. The path of m_mv_tdata[14] is the
same cell for cell in both reports, with the same data delays and the same
capture register for the port budget
(``u_sad_search/lanes[32].u_lane.magnitude[11]``, required time 749.3 ps).
The launch clock is 0.01 ps later: the leaf net
``clknet_1_1__leaf_gclk_override_tree``, which drives the output
register's clock gate, loads its buffer with 26.150 fF against 26.138 fF.
In sign-off's SS extraction that net's total capacitance rose from
3.399 to 3.412 fF with every coupling capacitance to it unchanged, and its
wires are the same in both databases. The nearest wire of a rerouted net,
wake_tracker on M2, lies 17.5 µm from it. What in the extraction moved its
grounded capacitance was not found.

Worst paths through the hold gate
---------------------------------

``make eco3-paths``, with the views' parasitics and the functional
constraints, one corner a session::

    ss eco1_hold_gate   setup    244.3 ps  u_sad_search/lanes_active$_SDFFCE_PP0P_/QN -> u_band_finder/_4513_/ENA
    ss eco1_hold_gate   hold     259.0 ps  u_band_tracker/update_delayed$_SDFF_PN0_/QN -> u_band_finder/state[2]$_SDFFCE_PN0P_/D
    ff eco1_hold_gate   setup    612.9 ps  u_sad_search/lanes_active$_SDFFCE_PP0P_/QN -> u_band_finder/_4513_/ENA
    ff eco1_hold_gate   hold     105.3 ps  u_band_tracker/staged$_SDFF_PN0_/QN -> u_band_finder/table_update$_SDFF_PP0_/D

The hold now covers staged, and its worst paths keep 244 ps of setup at SS
and 105 ps of hold at FF.

Project scripts
---------------

``make eco3-scripts`` at 7d778d9, 15:06 to 15:29: targets (0 of 5 failed:
insertion 339.6, 254.7 and 218.6 ps and skew 72.4, 52.6 and 56.0 ps at SS,
TT and FF; SLVT 0.0%; gated flops 99.3%; utilization 52.96%), scan-shift
(16 chains, 7863 flops, 408 to 497 long), xcheck (pass on all three
builds), power (idle and partial load pass), eco3-moved, eco3-ring-hold,
eco3-liberty-compare and eco3-paths, all passed. ``make eco3-power-doc
POWER_RUN=eco3-route`` wrote doc/power.rst from the power run and sign-off
above. The LEF view is the same file as release 1.2's, byte for byte.
