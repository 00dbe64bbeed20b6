The 1.1 GHz grade, first build
==============================

The grade is built by the stage targets of ``flow/grade.mk`` (``make
grade-place``, ``grade-cts``, ``grade-route``, ``grade-final``,
``grade-views``) from a copy of release 1.2's doubly patched sources in
build/1100mhz, at a core period of 909 ps. Placement ran on 4 threads and the
back end on 8. The outline, pins, macro row and power grid come from the
same scripts as release 1.0's.

Placement
---------

The grade's placement hook fixed 35 output registers of the override beside
the east pins and 52 capture registers of both streams beside the west pins
while global placement ran, found by tracing each stream port's net to its
flop (``flow/grade/port_registers.tcl``). The first attempt at 8 threads
stopped without a message in the timing-driven step after its buffer removal
pass. The same stage with the same inputs ran to the end on 4 threads twice,
so placement is pinned at 4 threads.

.. list-table::
   :header-rows: 1

   * - Placed design (ideal clocks, SS)
     - Grade at 909 ps
   * - Setup WNS, TNS
     - +6.1 ps, 0
   * - Cells, utilization
     - 48,947, 50.50%
   * - Cells in LVT
     - 7,971 (flops and clock gates)

Clock tree
----------

Trial 1 took power out of the ungated network with a BUFx12f at the clock
pin and ICGx3 root gates, in place of release 1.0's BUFx24 and ICGx8DC, and
ICGx3 capture gates on the free-running net (``flow/grade/clock_power.tcl``).
An ICGx8DC's clock pin carries 6.2 fF against an ICGx3's 2.3 fF, and the
root net of release 1.2 carries 50 fF. The weaker root put the SAD lanes'
latest register, which sets the insertion delay, 19 ps later at SS than
release 1.0's tree at the same stage (391.3 against 372.3 ps), where release
1.0's routed insertion is 339.6 ps of the 350 ps allowed. Trial 1 was stopped
at the start of routing, and trial 2 keeps release 1.0's root buffer and root
gates and swaps only the nine capture gates. The capture gates are then
balanced again on the free-running net, which added no delay buffer.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, estimated at SS
     - Release 1.0 (rebuilt)
     - Grade trial 1
     - Grade trial 2
   * - Root buffer, root gates
     - BUFx24, ICGx8DC
     - BUFx12f, ICGx3
     - BUFx24, ICGx8DC
   * - Balanced to (lanes' latest register)
     - 372.3 ps
     - 391.3 ps
     - 374.2 ps
   * - Core clock latency after repair
     - 319.0 to 385.9 ps
     - 324.8 to 402.1 ps
     - 299.0 to 374.8 ps
   * - Setup WNS after repair (SS)
     - +55.7 ps at 1,000 ps
     - +10.5 ps
     - +14.2 ps
   * - Hold WNS after repair (SS, FF)
     - +12.1, +3.1 ps
     - +25.0, +9.5 ps
     - +15.6, +7.8 ps

After repair, trial 2 has 4 logic cells and 575 buffers in LVT, against none
and 570 in release 1.0's tree stage, so repair at 909 ps added almost no LVT
leakage. No m_mv output path is among the five worst at this stage. The worst
end at an SRAM address (+14.2 ps) and in the tracker and the minimum tree.

Global route
------------

Trial 2 at global route, from ``reports/route.rpt``::

    global route ss setup wns -23.0 tns -166.1 hold wns 19.2 tns 0.0
    global route ff setup wns 240.4 tns 0.0 hold wns -0.0 tns -0.0
    ring hold padding: 12 cells
    repaired ss setup wns 10.1 tns 0.0 hold wns 20.1 tns 0.0
    repaired ff setup wns 240.4 tns 0.0 hold wns 15.0 tns 0.0

Detailed routing started from there, with no overflow, and ended after 1 h
36 min on 8 threads (12,279 violations after the first pass, 0 after the
last)::

    router markers 0, antenna violations 0

Power on the clock tree
-----------------------

The power estimate on the clock tree's database (``make grade-power-cts``)
first stopped on a wrong period: the constraints now set ``core_period`` in ps
in the same Tcl scope in which the power script kept the configured period in
ns, and its check read 0.909 ns against 909 ns. The script's variable was
renamed. The run after the fix ended with an empty power.log while both
detailed routes held 21 GB each and 3 GB of the 47 were left. No kernel
record of the cause could be read, and memory is the likely one, so it ran
again once the grade's route had ended (ceb27af). Its wires are placement
estimates, so it is compared here with release 1.2's routed figures at
1.0 GHz only as a guide.

.. list-table::
   :header-rows: 1

   * - Figure (TT)
     - Grade at 1.1 GHz, clock tree stage
     - Release 1.2 at 1.0 GHz, final
   * - Idle
     - 224.9 µW, 13.8% (limit 15%)
     - 221.3 µW, 14.1%
   * - Partial load
     - 876.1 µW, 53.9% (limit 60%)
     - 849.5 µW, 54.1%
   * - Full load
     - 1,625.5 µW
     - 1,570.5 µW
   * - Leakage (LVT)
     - 33.5 µW (27.5)
     - 33.3 µW (27.5)
   * - Clock network in idle
     - 154.3 µW
     - 154.2 µW
   * - Clock gates on the ungated clocks
     - 10.9 µW
     - 15.4 µW

The ungated network costs the same at 1.1 GHz as release 1.2's at 1.0 GHz,
about 9% less a cycle, and 0.85 × 33.5 + 0.835 × 154.3 = 157 µW is within
the 168 µW that the plan gives for idle. Repair added no LVT leakage worth
counting. The final figures come from the routed database.

Mutant draw
-----------

Before the grade's full sign-off, its mutant draw ran alone
(``signoff run signoff/band_detector_1100mhz.toml --only mutants -j 3``, at
lowered priority beside both ECO rounds, 2,372 s), with the bench at
0.909 ns::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are release 1.2's: 5, 7, 18, 26 and 29 over all modules, 95
and 111 in control. Survivor 7's set-aside analysis again ran under
``prlimit --cpu=15`` and stopped in pdr at frame 2 (8.5 s into pdr), with an
empty proof log. The grade's row in signoff/pending therefore follows
band_detector_eco2's.

Hold round and final database
-----------------------------

On the routed and extracted database the grade read +23.2 ps of setup at SS
at 909 ps, and +2.2 and +5.1 ps of hold at SS and FF. The hold round
(``make grade-final``) added 26 hold buffers and routed 52 nets again. Its
ring-input hook found every ring input already past its margin (up to
10.8 ps of driving-cell delay and 10 ps more), so it added no cell::

    ring inputs: 9 ports, up to 10.8 ps from the driving cell, 0 register inputs short
    after    ss setup     23.2  hold     17.0   ff setup    224.1  hold     10.1
    router markers 0, antenna violations 0

The final database (sha256 c7d3397353a8) was written at 20:04 on 28
December, about four hours after synthesis began, with trial 1 of the clock tree
and the stopped routing inside that time. Its placement density shows one
dense patch north-west of the centre, which routed without a marker.

.. image:: grade-final.png

Sign-off
--------

``signoff run signoff/band_detector_1100mhz.toml -j 8 --record`` read the
final database from 20:07 to 20:44 on 28 December (project folder at
26c0191, beside release 1.1's rebuild and the project's scripts). 27 checks
passed, among them slack (+23.2 ps setup, +10.1 ps hold), corners, frozen
(ports, pins, pin order and outline equal to release 1.2's), routing, drc,
lvs, ir, power, gatesim and bench at 0.909 ns. Mutants stand open on their
listed row. The verdict was SIGNOFF FAIL on the clocks check alone::

    fail port_skew/func/SS/core_clk: 0.052481 ns (at most 0.04545), u_edge_unit/capture_pixels[1]$_DFF_P_/CLK at 0.2495, mean 0.302; 52 of 119 port registers over
    fail slew/func/TT: 69.698 ps (at most 60), u_ring_reset.stage2$_DFF_PN0_/CLK; 42 of 7867 pins over
    fail slew/shift/TT: 69.698 ps (at most 60), u_ring_reset.stage2$_DFF_PN0_/CLK; 42 of 7867 pins over

``make grade-scripts`` found the same early branches as core_clk skew at SS
(84.5 ps against 80, insertion 343.0 ps), while TT and FF passed (66.6 and
65.0 ps). Both misses are listed in signoff/pending as the first attempt.
The port registers beside the west pins are clocked up to 52 ps before the
port registers' mean, so the next clock tree trial balances their branches
to that mean. The TT slew, which release 1.2 did not show (57.2 ps at
most), was read on the final database with OpenSTA at TT: the 42 pins hang
on three kinds of leaf, the ring_clk register leaf
``clkbuf_1_1__f_ring_clk_regs`` (BUFx6f, 12 flops, 69.7 ps) and the edge
unit's leaves of ``buffer_write_data`` below gate ``_1657_`` (BUFx24, the
largest size the tree stage gives, 10 to 20 flops, 68.5 ps). Those flops now
lie between the capture registers at the west pins and the line buffers, so
the next trial gives such leaves smaller clusters. No
``--release`` run was made, since two rows are open.

Project scripts on the final database
-------------------------------------

``make grade-scripts`` (ending at 21:01) passed the scan shift through all
16 chains, the four-state reset check, the ring-input hold check with an
ideal driver and the Liberty comparison, and failed the skew target above::

    PASS ring_hold_func: worst ring_in hold slack +15.4 ps at ring_in_data[1] (u_register_ring/ring_config[49]$_SDFF_PN0_/D) at FF with an ideal driver, +21.2 ps at ring_in_data[1] with BUFx4
    PASS ring_hold_shift: worst ring_in hold slack +20.7 ps at ring_in_valid (u_register_ring/byte_index[0]$_SDFFCE_PP0P_/D) at FF with an ideal driver
    PASS liberty_compare_ss: 556 port figures at SS, 10 fF on outputs, worst -2.30 ps (scan_out[15] transition fall)
    PASS liberty_compare_ff: 556 port figures at FF, 10 fF on outputs, worst -1.01 ps (scan_out[15] transition fall)

Power on the routed database at 1.1 GHz and TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Final
   * - Idle
     - 224.9 µW, 13.8%
     - 214.6 µW, 13.6% (limit 15%)
   * - Partial load
     - 876.1 µW, 53.9%
     - 846.3 µW, 53.8% (limit 60%)
   * - Full load
     - 1,625.5 µW
     - 1,573.6 µW
   * - Leakage
     - 33.5 µW
     - 33.5 µW
   * - Clock network in idle
     - 154.3 µW
     - 143.9 µW

On the final database 0.85 × 33.5 + 0.835 × 143.9 = 148.7 µW, within the
plan's 168 µW.
