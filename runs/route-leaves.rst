Routed design with the free-running flop leaves
===============================================

``make signoff`` from a clean checkout of ca17ce6: synthesis that keeps
every register as written, floorplan, power grid, scan, placement, the
clock tree of ``cts-free-leaves`` (p14), routing with the ring inputs
padded for hold, fill and GDS, the ECO round, the hand-off views, the full
``signoff run --record`` and the project's scripts, with no manual step.
While the ECO round was routing, the same sign-off run and scripts were
also run by hand on a copy of the finished database (the routed design
before the ECO round), in a second checkout of the same commit.

Synthesis and placement
-----------------------

Synthesis counted 47,428 cells (sign-off's figure) and 7,867 flops. The
floorplan derived from it is 0.432 µm narrower than before: die 210.384 by
153.360 µm, core 206.064 by 149.040 µm.

The free-running flops fell in more places than on the earlier placement,
so the clock tree gave them ten BUFx2 leaves instead of five, four of them
with one flop each near the clock pin. After repair at the tree stage:
setup +55.7 ps at SS, hold +12.1 ps at SS and +3.1 ps at FF.

Global and detailed route
-------------------------

No overflow (M2 33% used, M3 23%, M4 19%, M5 7%, M6 9%), 406,604 µm of
global route. The ring hold padding added 14 HB4xp67 cells. After repair:
setup +29.0 ps at SS, hold +14.3 ps at SS and +14.7 ps at FF.

The router took 1 h 33 min on 6 threads (20.7 GB at peak). Violations after
each iteration: 13,413, 1,388, 891, 12, 1, 1 and 0. 314,815 µm of wire and
525,468 vias, no antenna violation.

Sign-off on the routed design before the ECO round
--------------------------------------------------

SIGNOFF FAIL with 26 checks passed. Only slack failed, and mutants stand
open on their pending row. The clocks and rtl checks pass for the first
time:

.. code-block:: text

   PASS  clocks   slew/func/TT 59.686 ps (at most 60), u_sad_search/pack[82]$_DFFE_PP_/CLK; 0 of 7867 pins over
   PASS  rtl      7869 of 7869 registers' next states proved equal to the RTL
   FAIL  slack    hold/func/SS -0.012787 ns, u_band_finder/band[18]$_DFF_P_/QN to
                  u_edge_unit/buffer_write_data[43]$_DFF_P_/SI; 27 of 16757 endpoints miss
                  hold/func/TT -0.00662 ns (5 endpoints), hold/func/FF -0.004656 ns (6 endpoints)
   PASS  ir       1.195 % on VDD, 1.1639 % on VSS

Setup is met at every corner in both modes (+64.9 ps at SS). After repair
at global route every endpoint had at least 14.3 ps of hold at SS, and the
extracted design gives -12.8 ps on the worst, a scan input in the edge
unit. The ECO round found 75 endpoints within its 10 ps margin and added 74
hold buffers. Its detailed route ended its first iteration with 323
violations and was in its second when this was recorded.

The worst clock-pin slew (59.7 ps) is on a lane tree leaf of the search
group, not on a free-running flop, and leaves 0.3 ps.

Project scripts
---------------

.. code-block:: text

   FAIL clock_ss: insertion 340.0 ps (at most 350), skew 91.5 ps (at most 80)
   PASS clock_tt: insertion 255.4 ps, skew 70.5 ps
   PASS clock_ff: insertion 219.1 ps, skew 69.9 ps
   PASS cells: SLVT 0.0%, gated flops 99.3% (7815 of 7867)
   PASS outline: utilization 52.9%, die 210.384 by 153.360 um, core 206.064 by 149.040 um
   SCAN SHIFT PASS: 16 chains, 7863 flops, lengths 408 to 497
   XCHECK PASS

   Figure           Power uW    Ratio    Limit  Result
   Idle                221.4    14.3%      15%  PASS
   Partial load        838.8    54.2%      60%  PASS
   Full load          1549.0   100.0%

The skew miss comes from one leaf gate of the profile accumulator, whose
address registers arrive at 248 ps at SS against 340 ps for the latest.
The group's balancing lifts a branch by its latest register, and this gate
shares a branch with late registers. At the tree stage the spread with OCV
was already 91.2 ps (73.0 ps on the previous placement). ``flow/cts.tcl``
now lifts a leaf gate whose registers all come early. On this run's placed
database that gave 66.8 ps at the tree stage, with setup and hold after
repair unchanged. That change is not routed yet.

Idle power fell from 14.8% to 14.3% of full load against
``route-free-tree``, with 10.9 µW left under the limit.

.. image:: route-leaves.png

ECO round and the final sign-off run
-----------------------------------

The ECO round read the extracted design (setup +65.0 ps at SS, hold
-12.8 ps at SS and -4.7 ps at FF), found 75 hold endpoints within its
10 ps margin and added 74 HB4xp67 cells. Its detailed route took 1 h 18 min
on 6 threads (21.6 GB at peak). Violations after each iteration: 323, 208,
200, 7, 2 and 0. The router did not stop on a pin without access point.
Read again after the route: setup +65.2 ps at SS, hold +10.4 ps at SS and
+9.5 ps at FF.

``make signoff`` then ran the full sign-off run on the final database:

.. code-block:: text

   PASS  slack    42 of 42 items passed
                  hold/func/SS 0.010383 ns, hold/func/TT 0.010222 ns, hold/func/FF 0.009525 ns
                  output_setup/func/SS 0.06515 ns
   PASS  clocks   slew/func/TT 59.686 ps (at most 60); 0 of 7867 pins over
   OPEN  mutants  25 of 30 caught over all modules (85%, so 26, needed)
   SIGNOFF OPEN band_detector (not signed off): 27 passed; open: mutants

The project's scripts on the final database:

.. code-block:: text

   FAIL clock_ss: insertion 340.0 ps (at most 350), skew 91.0 ps (at most 80)
   PASS clock_tt: insertion 255.7 ps, skew 70.3 ps
   PASS clock_ff: insertion 219.0 ps, skew 69.2 ps
   PASS cells: SLVT 0.0% (0 of 53656 cells), gated flops 99.3% (7815 of 7867)
   PASS outline: utilization 53.0%, die 210.384 by 153.360 um, core 206.064 by 149.040 um
   SCAN SHIFT PASS: 16 chains, 7863 flops, lengths 408 to 497
   XCHECK PASS

   Figure           Power uW    Ratio    Limit  Result
   Idle                221.4    14.3%      15%  PASS
   Partial load        838.9    54.2%      60%  PASS
   Full load          1549.1   100.0%

``make signoff`` exits with an error because the skew script fails. The
run figures in ``runs/signoff.csv`` come from this final run.

Tree-stage trials on this run's placed database
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk spread at SS with OCV (ps)
     - Worst lanes leaf slew at SS, placement (ps)
     - Setup / hold at SS after repair (ps)
   * - flow of ca17ce6
     - none
     - 91.2
     - 52.7 (BUFx24)
     - +55.7 / +12.1
   * - p16
     - early leaf gates lifted (taken into ``flow/cts.tcl``)
     - 66.8
     - 52.7 (BUFx24)
     - +55.7 / +12.1
   * - p17
     - p16 with a sink cluster diameter of 30 µm for 40
     - 66.8
     - 57.2 (BUFx24)
     - +55.7 / +12.2

The lanes leaves of 20 flops are already at BUFx24 after the slow-stage
pass and are mostly wire. A smaller cluster diameter made the worst of them
slower, so p17 was not kept. The routed worst (59.7 ps at TT) sits on one
of these leaves.
