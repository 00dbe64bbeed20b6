Integration notes
=================

The band detector (``band_detector``) is one flat hard block with eight SRAM
macros. It takes luma from the input scaler, passes the motion-vector field
from the motion estimator to the interpolator, and is one node of the register
ring. Behaviour at the ports is given in *Band detector interface*. These notes
give what the chip around the block must provide, and the block as built.

Figures of the layout come from the final routed database of run
route-early-lift, read with OpenROAD and OpenSTA. The clean run of release
1.0 (release-clean) rebuilt the same database, byte for byte. Its timing figures rest on
the typical-only SRAM views and are therefore estimates.

Release 1.3, the 1.1 GHz grade
------------------------------

Release 1.3 drops into the same slot for a chip that runs core_clk at
1.1 GHz (909 ps). The outline, the pins and their order are release 1.2's,
which sign-off's frozen check compares. The
function and the ports' behaviour are release 1.2's. The layout is new, so
every view differs. It is not signed off. The figures below are those of its
first final database (sha256 c7d3397353a8, runs/grade-build.rst) and of its
views as ``make grade-views`` wrote them.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade against release 1.2
   * - core_clk in func
     - 909 ps, with the same 30 ps setup and 8 ps hold uncertainty. Shift
       stays at 10 ns on both clocks, and ring_clk at 100 MHz.
   * - Port budgets
     - unchanged in ps: 400 ps on s_video, 450 ps on s_mv, 550 ps on m_mv,
       4.0 ns on the ring. Scan and test ports take half the period,
       454.5 ps.
   * - Clock-to-output, m_mv_tdata[0] at the smallest load
     - 428.8 ps at SS and 249.1 ps at FF, against 549.5 and 308.7 ps, since
       the override's output registers stand beside the east pins
   * - Liberty
     - written by ``eco/liberty.tcl``, without the constraints' driving cell
       and output load, one corner a session
   * - Insertion and skew at SS
     - 343.0 ps and 84.5 ps (skew over the specification's 80 ps, listed in
       signoff/pending)

Release 1.2.1
-------------

Release 1.2.1 is release 1.2's layout with a third functional ECO, built by
``make eco3-final`` from a copy of release 1.2's final database. band_finder
now writes the table only after band_tracker has applied every result of
the search, so a late vector field takes the speed from after a measurement
that was still running when the next frame started (*Band detector
interface*, Vector override and Tracker). Nothing at the ports changes for a
stream in which no frame starts while such a measurement runs. An
integrator sees these changes, measured on its final database (sha256
f8bace68fd9d, runs/eco3-route.rst):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1 against release 1.2
   * - Ports, pins, pin order, outline
     - Unchanged. Sign-off's frozen check compares them with release 1.2's
       final database, and the LEF abstract is the same file, byte for byte.
   * - Placement and clock tree
     - Unchanged. One NAND3 is removed and its sites filled. No cell is
       added, moved or resized, and no clock net is routed again.
   * - Routing
     - The four nets whose pins changed are routed again, and every other
       net keeps its wires. Sign-off's routing and DRC checks are clean.
   * - Timing
     - Setup at SS +78.87 ps on m_mv_tdata[14] (release 1.2: +78.88 ps),
       hold at FF +9.3 ps, clock-pin slew at TT 57.2 ps, insertion and skew
       as in release 1.2.
   * - Netlist
     - 53,672 instances, one fewer than release 1.2.
   * - Ring inputs, Liberty
     - Ring-input hold at FF with an ideal driver +18.7 ps, as before. No
       figure of the Liberty views moves by more than 0.03 ps against
       release 1.2's, and the SDC views are the same files.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with a second functional ECO, built by
``make eco2-final`` from a copy of release 1.1's final database. band_finder
now folds every frame end that comes while an earlier one waits for its
table write into the waiting one, so a detector-off frame in such a run
frees every slot whatever frame ends after it (*Band detector
specification*, Band finder). Nothing at the ports changes for a stream in
which no frame ends inside that wait. An integrator sees these changes,
measured on the database of the committed stage (trial 4 of
runs/eco2-route.rst and part 3 of the clean run eco2-clean, sha256
13f8876925b1):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - Ports, pins, pin order, outline
     - Unchanged. Sign-off's frozen check compares them with release 1.1's
       final database, and the LEF abstract is the same file, byte for byte.
   * - Placement and clock tree
     - Unchanged. One OA31x2 is added in filler sites beside its pins, and
       u_vector_override/place2477, the first buffer on the path to
       m_mv_tdata[3], is a BUFx3 in LVT in place of RVT, with the same
       footprint and pins. No cell is moved or removed, and no clock net is
       routed again.
   * - Routing
     - The five nets whose pins changed (one of them new) are routed again,
       off the tracks beside clock wires, and every other net keeps its
       wires. Sign-off's routing and DRC checks are clean.
   * - Timing
     - Setup at SS +78.88 ps on m_mv_tdata[14] (release 1.1: +64.92 ps on
       m_mv_tdata[3]). m_mv_tdata[3] leaves the block 17.7 ps (rise) and
       22.4 ps (fall) earlier at SS and 4.7 and 5.1 ps earlier at FF, as the
       Liberty views give it; its output hold at FF keeps +134.5 ps against
       the constraints. Hold at FF +9.3 ps, clock-pin slew at TT 57.2 ps,
       insertion and skew as in release 1.1.
   * - Netlist
     - 53,673 instances, one more than release 1.1.
   * - Ring inputs, Liberty
     - As in release 1.1: ring-input hold at FF with an ideal driver
       +18.7 ps, and the Liberty written without the constraints' driver
       and load. Against release 1.1's Liberty, only m_mv_tdata[3]'s
       clock-to-output tables move by more than 0.01 ps.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with one functional ECO and a hold
margin for the ring inputs, built by ``make eco1-final`` from a copy of
release 1.0's final database. The ECO holds band_finder's table write while
band_tracker's count of the previous write is pending, so that two table
writes two cycles apart no longer count a frame with the next frame's flags
(*Band detector interface*, Tracker). An integrator sees these
changes, measured on the database of the committed ECO stage (trial 9 of
runs/eco1-route.rst, which the clean run eco1-clean2 rebuilds):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - Ports, pins, pin order, outline
     - Unchanged. Sign-off's frozen check compares them with release 1.0's
       final database, and the LEF abstract is the same file, byte for byte.
   * - Placement and clock tree
     - Unchanged. Eleven cells are added in filler sites under no M1 or M2
       wire: a NAND3 and an OR2 for the table-write hold, and an HB2xp67
       hold buffer in front of the last buffer of each of the nine ring
       inputs, beside it and near the ring registers.
       No cell is moved, resized or removed, and no clock net is routed
       again.
   * - Routing
     - The 24 nets whose pins changed (11 of them new) are routed again, and
       every other net keeps its wires. Sign-off's routing and DRC checks
       are clean.
   * - Timing
     - Setup at SS +64.9 ps, hold at FF +9.3 ps (release 1.0: +64.7 and
       +6.3 ps). The clock-pin slew at TT is 57.2 ps (57.207 ps), and the mean
       clock arrivals at the ports are unchanged.
   * - Netlist
     - 53,672 instances, eleven more than release 1.0.
   * - Ring inputs
     - Hold at FF with an ideal driver is +18.7 ps in the functional mode
       (ring_in_data[1]), against -0.2 ps in release 1.0, so the chip no
       longer depends on the BUFx4 driver of the constraints for it.
   * - Liberty
     - Written without the constraints' driving cell and output load. Its
       clock-to-output tables are the block's own arrivals at each load of
       the table, so the load is no longer counted twice. See Timing model
       against the block.

The views of release 1.1 are written into ``build/eco1/flow/views`` by
``make eco1-views``. Its Liberty was compared with the block's own timing at
SS and FF, at 10 fF on outputs and the same input transition
(``make eco1-liberty-compare``, run eco1-clean2): setup and hold agree
within 0.01 ps, clock-to-output within 0.13 ps and output transition within
2.3 ps, where release 1.0's view read up to 31.25 ps late on m_mv at SS.
The core_clk tree path in the Liberty (328.6 ps at SS) is the latest
register clock pin from an ideal clock edge. ``make targets`` gives 339.6 ps
for the same pin because it includes the constraints' BUFx4 driver on the
clock port. An integrator times the block with the Liberty arcs and the
chip's own driver, and holds 339.6 ps against the 350 ps limit only where
the chip drives core_clk with a BUFx4 or stronger. The arcs are scalars and
leave out the delay that a slower edge than the BUFx4's adds in the block's
root buffer (*Ring-input hold and the Liberty view before release 1.1*, Clock
tree paths).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Pin
   * - core_clk
     - 1.0 GHz
     - 100 MHz
     - south edge, x = 105.564 µm, M5
   * - ring_clk
     - 100 MHz
     - 100 MHz
     - north edge, x = 107.100 µm, M5

The two clocks are asynchronous to each other, and every crossing between
them is inside the block. The block has no clock outputs. The core_clk tree
must stay within the specification's insertion delay of 350 ps and skew of
80 ps, to match the neighbouring blocks.

.. list-table:: Clock arrival, route-early-lift
   :header-rows: 1

   * - Corner
     - core_clk insertion delay
     - core_clk skew
     - core_clk mean arrival
     - ring_clk mean arrival
   * - SS
     - 339.6 ps
     - 72.4 ps
     - 305.7 ps
     - 275.4 ps
   * - TT
     - 254.7 ps
     - 52.6 ps
     - 232.0 ps
     - 200.3 ps
   * - FF
     - 218.6 ps
     - 56.0 ps
     - 190.5 ps
     - 159.7 ps

Insertion delay (to the latest register) and skew are the nominal figures of
``make targets`` over the 7,465 register clock pins of core_clk, with
extracted parasitics and no OCV derate. The mean arrivals are those of
sign-off, with the 5% derates and the BUFx4 driver of the constraints, and
are the points from which the port budgets below count.

Resets
------

Both resets are active low, asserted asynchronously, and released inside the
block in step with their own clock. They may be asserted alone or together,
in any order and overlap.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - core_rst_n
     - 4 core_clk cycles
     - Clears the core (band table, trackers, override pipeline and the
       core's copy of the configuration). m_mv_tvalid falls. When it ends the
       core asks the ring for its configuration and sends one status snapshot.
   * - ring_rst_n
     - 4 ring_clk cycles
     - Clears the ring node and its registers to their reset values. The core
       runs on. When it ends the ring sends its configuration to the core once
       and asks for one snapshot.

While a domain is in reset its inputs accept nothing, so video beats and
vectors sent during a core reset are lost. After a core reset, video beats
before the first tuser are ignored and vectors before the first s_mv_tuser pass
unchanged. After a ring reset the configuration is back at its reset values in
both domains, and software must write it again and then write UPDATE. In
test_mode the reset pins bypass the block's reset synchronizers.

The constraints bound each reset pin by a maximum delay of 10 ns with no hold
check, in both modes. The release needs no timing from the chip, because each
reset is released through a two-stage synchronizer in its own domain.

Video and vector streams
------------------------

Neither input has a ready signal. Every beat with tvalid high is taken, and
tvalid may be low between any two beats. A video beat carries two 10-bit luma
samples, and the block takes frames of up to 3,840 by 2,160 pixels. A line must
have between 256 and 1,920 beats, in multiples of eight, and keep the length
of the first line of its frame. Overlong lines, length changes and early frames
are flagged and handled as *Band detector interface*, Stream errors, describes.

A vector carries its horizontal component in [15:0] and its vertical component
in [31:16], one vector for each 16 by 16 block. s_mv_tuser marks the first
vector of a field and s_mv_tlast the last vector of a block row. Every vector
leaves on m_mv exactly four core_clk cycles after it enters, with its tuser and
tlast. The interpolator must accept a vector in every cycle in which
m_mv_tvalid is high.

The motion estimator must keep two timing rules:

* Every vector of a block row that belongs to a band arrives at least 2,500
  core_clk cycles after the last beat of that band's last luma row.
* The field of frame N starts after row 0 of luma frame N has ended and
  before luma frame N + 1 starts, and ends before luma frame N + 2 starts.

A block row belongs to a band as *Band detector interface*, Vector override,
defines. The block does not check either rule. A vector that arrives too early
may be decided on the lock and speed from before or after the band's update.

Register ring
-------------

The block is one node of the ring. It receives bytes on ring_in_data and
ring_in_valid from the previous node and forwards every byte on ring_out_data
and ring_out_valid to the next node one ring_clk cycle later. A packet is three
bytes on consecutive cycles, with at least one idle cycle between packets. The
block executes a packet that reaches it with hop count 0, so the ring master
addresses it with a hop count equal to the number of nodes ahead of it. The
packet format and the registers are given in *Band detector interface*,
Register ring.

Configuration written over the ring takes effect in the core only after a
write to UPDATE, at the next frame start.

Physical
--------

The die is 210.384 by 153.360 µm with its origin at the lower-left corner.
The core runs from (2.160, 2.160) to (208.224, 151.200) µm, which is 206.064
by 149.040 µm. It holds 389 rows of the asap7sc7p5t site, up to the halo
below the row of macros, since the channels between the macros are too narrow
for rows. The outline was fixed at
RTL freeze.

The eight macros stand in one row along the north edge of the core, in
back-to-back pairs. Each pair has its pin edges facing outward into a channel
of 14.448 µm (14.512 µm at the east end). Every macro has a halo of 2 µm,
and each channel is a placement blockage down to the lower edge of the
shorter macro beside it.

.. list-table:: Macros, route-early-lift
   :header-rows: 1

   * - Instance
     - Macro
     - Lower-left corner (µm)
     - Orientation
   * - ``u_edge_unit/u_buffer_even.u_macro``
     - fakeram_256x64
     - 16.608, 109.200
     - R0 (pins west)
   * - ``u_edge_unit/u_buffer_odd.u_macro``
     - fakeram_256x64
     - 33.328, 109.200
     - MY (pins east)
   * - ``u_profile_accumulator/u_profile_even.u_macro``
     - fakeram_256x64
     - 64.496, 109.200
     - R0
   * - ``u_profile_accumulator/u_profile_odd.u_macro``
     - fakeram_256x64
     - 81.216, 109.200
     - MY
   * - ``u_sad_search/profiles[0].u_profile.u_macro``
     - fakeram_256x128
     - 112.384, 67.200
     - R0
   * - ``u_sad_search/profiles[1].u_profile.u_macro``
     - fakeram_256x128
     - 129.104, 67.200
     - MY
   * - ``u_sad_search/profiles[2].u_profile.u_macro``
     - fakeram_256x128
     - 160.272, 67.200
     - R0
   * - ``u_sad_search/profiles[3].u_profile.u_macro``
     - fakeram_256x128
     - 176.992, 67.200
     - MY

Every signal pin is a shape 0.084 µm deep and 0.024 µm wide at the die edge,
on M4 on the east and west edges and on M5 on the north and south edges.
Positions are the pin centres along the edge.

.. list-table:: Signal pins, route-early-lift
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Layer
     - Position (µm)
   * - s_video_tdata, tvalid, tuser, tlast
     - 35
     - west
     - M4
     - y = 78.684 to 149.340
   * - s_mv_tdata, tvalid, tuser, tlast
     - 35
     - west
     - M4
     - y = 68.124 to 74.652
   * - m_mv_tdata, tvalid, tuser, tlast
     - 35
     - east
     - M4
     - y = 68.124 to 74.652
   * - ring_clk, ring_rst_n, ring_in_data, ring_in_valid, ring_out_data,
       ring_out_valid
     - 20
     - north
     - M5
     - x = 103.452 to 107.100
   * - core_clk
     - 1
     - south
     - M5
     - x = 105.564
   * - core_rst_n, scan_en, test_mode
     - 3
     - south
     - M5
     - x = 104.988 to 105.372
   * - scan_in, scan_out
     - 32
     - south
     - M5
     - x = 9.756 to 200.604

The supply pins are ten VDD and ten VSS stripes on M9, 1.6 µm wide, running
north-south from y = 2.151 to 151.209 µm on a pitch of 21.6 µm. The VDD
stripes start at x = 10.56 µm and the VSS stripes at x = 7.36 µm. The chip
grid connects to the block on these pins only.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (µm)
     - Pitch (µm)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps, also on the macros' M4 supply pins
     - 0.120
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps joining M6 and M8
     - 0.544
     - 21.6
   * - M8
     - straps
     - 1.6
     - 21.6
   * - M9
     - straps and supply pins
     - 1.6
     - 21.6

Signal nets are routed on M2 to M7 (72.5 mm on M2, 105.4 on M3, 78.4 on M4,
25.8 on M5, 30.1 on M6 and 2.8 on M7, in the sign-off run of
route-early-lift). M8 and M9 carry only the grid. The LEF abstract blocks M1
to M9 over the whole die, so chip wires must not cross the block.

The sign-off run of route-early-lift measures the static IR drop at full load,
with the macros at the specification's power, from the M9 pins as ideal
supplies. It is 1.195% (8.36 mV) on VDD and 1.164% (8.15 mV) on VSS, against
the specification's 3% per rail. That limit is the block's own share. The chip
grid's drop to the M9 pins adds to it and must be budgeted separately.

Scan
----

Scan has 16 chains with shift at 100 MHz on both clocks. In functional mode
scan_en and test_mode must be low, and in shift both must be high. Each
chain's scan_in and scan_out pins are placed side by side on the south edge.

.. list-table:: Scan chains, route-early-lift
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Data at scan_out
   * - 0 to 14
     - core_clk
     - 497
     - inverted
   * - 15
     - ring_clk
     - 408
     - as shifted in

The chains hold 7,863 flops. The four reset synchronizer flops have an
asynchronous clear and are on no chain. The scan flops drive their chain
from an inverting output, so a chain of odd length inverts its data.

Port budgets
------------

The external delays count from the mean clock arrival at the block's
registers (see Clocks). The table gives the specification's budget outside
the block and the slack that remains in the functional mode, from OpenSTA on
the final database of route-early-lift with its extracted parasitics and the
functional constraints, one corner to a session. Every minimum external delay
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Outside
     - Setup slack at SS
     - Largest outside delay at SS
     - Hold slack at FF
   * - s_video_*
     - input scaler, adjacent
     - 400 ps
     - 196.1 ps
     - 596.1 ps
     - 19.8 ps
   * - s_mv_*
     - motion estimator
     - 450 ps
     - 225.8 ps
     - 675.8 ps
     - 14.6 ps
   * - m_mv_*
     - interpolator, across the die
     - 550 ps
     - 64.7 ps
     - 614.7 ps
     - 110.4 ps
   * - ring_in_*
     - previous ring node
     - 4.0 ns
     - 3.83 ns
     - 7.8 ns
     - 6.3 ps
   * - ring_out_*
     - next ring node
     - 4.0 ns
     - 4.40 ns
     - 8.4 ns
     - 94.5 ps

Hold is tighter at FF than at SS on every interface. The worst setup slack
at SS is at s_video_tvalid, s_mv_tvalid, m_mv_tdata[3], ring_in_valid and
ring_out_data[3]. The two tvalid inputs drive the capture stages' leaf clock
gates.

The m_mv outputs set the block's worst setup slack. Their registers lie near
the middle of the die (x = 88.7 to 107.4 µm), and each output reaches the east
pins through buffers over 100 µm or more. The ring inputs' hold at FF depends
on the BUFx4 driver of the constraints. With an ideal driver the slack is
-0.2 ps, so the chip must time these ports with the real driver of the
previous node.

Other ports, and every port in scan shift, are timed with half the clock
period outside, a BUFx4 driver and a 10 fF load.

Hand-off views
--------------

``make views`` writes these files into ``build/flow/views`` from the final
database, each corner and each mode in an openroad session of its own. The GDS
is written by the finish stage of the ECO round into ``build/flow/final``.
None of them is committed. The figures below are those of the views of
route-early-lift.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - band_detector.gds
     - none
     - The whole layout with filler cells. The fakeram macros have no layout
       in the kit, so they are empty cells and their layout must come from the
       chip's own SRAM source.
   * - band_detector.lef
     - none
     - Abstract of class BLOCK, 210.384 by 153.36 µm, with the 161 signal
       pins, the M9 supply pins, and obstructions on M1 to M9 and the Vt
       layers over the whole die. It has no antenna data.
   * - band_detector.v
     - none
     - Netlist of the final database with the clock tree, hold buffers and
       tie cells (53,661 instances). Taps and fill cells are left out, and it
       has no supply ports.
   * - band_detector_ss.lib
     - SS, 0.63 V, 100 C
     - Timing model from write_timing_model, for chip timing in the
       functional mode.
   * - band_detector_ff.lib
     - FF, 0.77 V, 0 C
     - As above, at the fast corner.
   * - band_detector_ss.spef, band_detector_ff.spef
     - SS, FF
     - Parasitics extracted from the final database with the kit's rule
       file. ASAP7 has one rule set, so both files hold the same values.
   * - band_detector_func.sdc
     - functional
     - The functional constraints as the tool resolved them, with propagated
       clocks.
   * - band_detector_shift.sdc
     - scan shift
     - The shift constraints as the tool resolved them.

Each Liberty file has a scalar setup and hold constraint for every input that
reaches a register, a clock-to-output table over seven loads from 1.44 to
92.16 fF for every output, and the minimum and maximum clock tree paths of
core_clk and ring_clk. write_timing_model leaves out the port delays, the
OCV derates and the clock uncertainty, and the view run also leaves out the
constraints' driving cell, which write_timing_model would count into every
arc. The chip's own constraints supply all of these. Because the functional
mode holds scan_en and test_mode low, those two pins have no arcs, and
neither have the 16 video data bits that the block does not read. The reset pins have a setup arc and no hold arc. The area given is that
of the cells and macros (16,034 µm²), not the footprint. There is no power
data.

.. list-table:: Clock tree paths in the Liberty files
   :header-rows: 1

   * - Clock
     - SS, minimum
     - SS, maximum
     - FF, minimum
     - FF, maximum
   * - core_clk
     - 243.1 ps
     - 328.6 ps
     - 149.5 ps
     - 213.7 ps
   * - ring_clk
     - 199.3 ps
     - 267.8 ps
     - 124.0 ps
     - 166.4 ps

The port delays in the two SDC files name a register clock pin inside the
block as their reference, at the mean clock arrival, so the files serve only
to time the block from its netlist and SPEF. The chip times the block by its
Liberty.

Timing model against the block
------------------------------

The Liberty stands in for the block in chip timing. It was compared once, at
SS and FF, with the block's own timing of the same ports. The block was timed
by OpenSTA on the final database of route-early-lift with its SPEF and the
functional constraints, one corner to a session, with the port's external
delay set to 0 at the ideal clock edge. Setup is the latest time before the
clock edge at which the input may change, and clock-to-output is the latest
arrival at the output with the constraints' 10 fF load. The Liberty figure is
the larger of its rise and fall values, and the clock-to-output table is read
at 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Corner
     - Block
     - Block without derates, uncertainty and driver
     - Liberty
     - Liberty less block
   * - s_video_tvalid
     - setup
     - SS
     - 74.6 ps
     - 30.6 ps
     - 30.6 ps
     - -44.0 ps
   * - s_mv_tvalid
     - setup
     - SS
     - -5.0 ps
     - -44.7 ps
     - -44.7 ps
     - -39.7 ps
   * - ring_in_valid
     - setup
     - SS
     - 1,879.2 ps
     - 1,497.8 ps
     - 1,497.8 ps
     - -381.4 ps
   * - m_mv_tdata[3]
     - clock-to-output
     - SS
     - 684.5 ps
     - 640.9 ps
     - 664.2 ps
     - -20.3 ps
   * - ring_out_data[3]
     - clock-to-output
     - SS
     - 1,591.5 ps
     - 1,480.3 ps
     - 1,485.3 ps
     - -106.2 ps
   * - s_video_tvalid
     - setup
     - FF
     - 26.5 ps
     - -11.6 ps
     - -11.6 ps
     - -38.1 ps
   * - s_mv_tvalid
     - setup
     - FF
     - -11.8 ps
     - -47.7 ps
     - -47.7 ps
     - -35.9 ps
   * - ring_in_valid
     - setup
     - FF
     - 1,006.3 ps
     - 662.6 ps
     - 662.6 ps
     - -343.7 ps
   * - m_mv_tdata[3]
     - clock-to-output
     - FF
     - 377.9 ps
     - 355.0 ps
     - 367.2 ps
     - -10.7 ps
   * - ring_out_data[3]
     - clock-to-output
     - FF
     - 764.0 ps
     - 716.6 ps
     - 718.7 ps
     - -45.3 ps

The Liberty's setup figures equal the block's own once the derates, the
clock uncertainty (30 ps on core_clk, 300 ps on ring_clk) and the driving
cell are taken out, and so do its hold figures. Its clock-to-output at 10 fF
is 2.1 to 23.3 ps above the block's own under the same conditions, because
the model adds its load table to an arrival that already carries the
constraints' 10 fF load. The rest of each difference is the uncertainty, the
derates and the BUFx4 driver, which the chip's own constraints must supply.
