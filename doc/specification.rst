Band detector specification
===========================

The band detector (``band_detector``) finds horizontal bands of scrolling text
(tickers and captions) in the luma stream of the 4K frame-rate converter. It
measures the horizontal speed of each band from one frame to the next, and
replaces the motion vectors inside a band that is locked to a speed when they
disagree with it. The chip has one instance. It is one flat ASAP7 block with
eight SRAM macros and about 50,000 cells (estimate), timed for 1.0 GHz at the
slow corner.

What can be seen at the ports and registers is given in *Band detector
interface* and is not repeated here. Where this document names a rule, the
interface gives its exact form.

Data flow
---------

Data flows from west to east. Luma enters at the west edge at two pixels per
core_clk cycle. The edge unit forms the gradients against the previous line
and counts the edge pixels of each row. The band finder turns the row counts
into bands, which become the band slots of the next frame. In the rows of a
slot the profile accumulator sums horizontal gradients into two-pixel bins. In
the last row of a slot the final bins stream to the SAD search, which compares
them with the slot's profile from the previous frame over ``SAD_LANES`` shifts
and stores the new profile. The band tracker turns each measured shift into a
speed and a lock. Vectors cross the south of the block through a four-register
override. The register ring, on its own clock, holds the configuration and
reads the status.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
     - Gated clock
   * - ``edge_unit``
     - Capture, column and row counters, previous line, gradients, row counts,
       line length, frame height and stream errors
     - two 256x64
     - ``gclk_edge``
   * - ``band_finder``
     - Hysteresis on row counts, new band table
     - flip-flops
     - ``gclk_edge``
   * - ``profile_accumulator``
     - Bin sums in the rows of a slot, final bins to the SAD search
     - two 256x64
     - ``gclk_profile``
   * - ``sad_search``
     - Old-profile shift line, lanes, minimum, fraction, profile write-back
     - four 256x128, one per slot
     - ``gclk_lanes``, ``gclk_search``
   * - ``band_tracker``
     - Speed, lock and runs of each slot
     - flip-flops
     - ``gclk_search``
   * - ``vector_override``
     - Four-register vector pipeline
     - none
     - ``gclk_override``
   * - ``register_ring``
     - Ring node, configuration and status registers
     - none
     - ring_clk
   * - ``config_sync``, ``status_sync``
     - Transfers between ring_clk and core_clk
     - none
     - ``gclk_transfer``, ring_clk
   * - ``clock_control``
     - Root clock gates and their enable flops
     - none
     - core_clk

Each unit is one module in its own file. SRAMs, clock gates, synchronizers and
reset synchronizers are used only through the wrappers ``sram_256x64``,
``sram_256x128``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.

Edge unit
~~~~~~~~~

The capture register at the west pins is behind a leaf gate whose enable is
s_video_tvalid. Gradients use the eight upper bits of each sample. The
previous line is stored as 8-bit samples, eight pixels to a 64-bit word, so a
4K line takes 480 words. Even words go to one macro and odd words to the
other. A word covers four beats, so each macro sees one read and one write in
every eight beats. The gradient adders sit behind the capture register and
change only on beats, and the unit's root gate follows the beat rate rather
than the line or frame.

The previous line is written a whole word (four beats) at a time, so the
vertical gradients are exact only for lines of a multiple of four beats. The
interface's rule of a multiple of eight beats covers this and the profile
accumulator's own need below.

The active configuration changes only at a frame start, one cycle after the
tuser beat is captured. The edge threshold is taken from it as the frame's
first beat enters the gradient stage, and the detector enable as that beat
enters the edge test. Beats of the previous frame that are still in the
pipeline therefore keep their own frame's settings. The error and enable flags
of the ended frame travel with the closing tuser to the band finder.

Band finder
~~~~~~~~~~~

Hysteresis runs on the counts of rows 1 and below, because row 0 has no
vertical gradient. The table that frame N builds becomes the active table of
frame N + 1. It is merged during row 0 of frame N + 1 from the old table and the
new bands. Every slot is matched to at most one band and every band to at most
one slot, largest overlap first. A slot that is not matched but overlaps a new
band is freed, and any other unmatched slot is held with its old rows, and
still measured, until its third miss. The interface gives the order of the
merge and its ties (*Band detector interface*, Band slots).

The other units rely on two results of this rule. Slots never overlap and are
at least one row apart, so the profile accumulator holds one band at a time
and the searches of two slots never overlap. A slot's stored profile is either
exactly one frame old or marked invalid.

The row count thresholds are taken at the end of row 0, from the
configuration loaded at that frame's start. A merge takes up to 84 cycles from
the frame end (four matching rounds of 19 cycles, then ranking, assignment and
the write). The write then waits for any search still running from the ended
frame, whose result comes 97 to 99 cycles after its last bin, and for the
tracker to apply that result, so the new table is written within about 110
cycles of the tuser beat. A line has at least
256 beats, so a frame that ends while an earlier frame's table waits has no
complete line. It is an early frame, which counts for no slot, or a frame
with the detector off, which frees every slot. One frame end therefore waits
at a time, and each later one that arrives before the merge takes it is
folded into it: the waiting end stays a detector-off end once any folded
frame had the detector off, and takes the error flag of the latest. The
outcome of a run of such frames is that of one detector-off frame if any of
them had the detector off, and that of one early frame otherwise. Lines of
256 beats or more also keep the whole merge inside row 0. Much shorter lines
could end row 0 before the new table is written, so that row 1 met the old
table.

Profile accumulator
~~~~~~~~~~~~~~~~~~~

Bin b holds pixels 2b and 2b + 1, so a 4K line has 1,920 bins. A bin is 16 bits,
which holds the largest sum without saturation (128 rows of 510 is 65,280).
Four bins share a 64-bit word, even words in one macro and odd words in the
other, which again gives each macro one read and one write in eight beats. The
first row of a slot writes without reading. In the last row each final bin is
sent to the SAD search with a valid bit, one bin per beat, and its word is
written back as zero. The unit's input register loads only on beats inside a
slot's rows, so its adders and macro inputs stay still in every other row.

A word is written back with the address that its first beat loaded into that
macro's address register. In a line of 8k + 4 beats the last word and the next
row's first word fall on the same macro, and the new address would replace the
old one before the last word is written. Lines must therefore be a multiple of
eight beats.

SAD search
~~~~~~~~~~

With N lanes (``SAD_LANES``), lane s runs from -N/2 to N/2 - 1 and sums
\|new(b) - old(b - s)\| over bins N/2 to B - 1 - N/2, so every lane sums the
same number of terms. The old profile is read from the slot's 256x128 macro,
eight bins to a word, and enters a shift line N/2 bins ahead of the new bin.
The new bin is broadcast from registered copies, one for each group of eight
lanes. Each lane registers its absolute difference before the add. The final
new bins are packed eight to a word and written to the same macro in the same
row, after the old word at that address has entered the shift line.

Both halves of the shift line fill at once, the head (lanes 0 to N/2 - 1) from
old(N/2) on and the tail from old(0) on, each from its own word register. Read
data from the four macros passes a 4:1 multiplexer on the slot before these two
registers, which serve every slot.

The shift line and the lane accumulators advance only on valid bins. A gap in
s_video_tvalid during a last row therefore leaves the search unchanged. The
lanes' difference registers reload in every cycle, since both operands hold
between bins, and only the accumulators use the bins' valid bit as an enable.

After the row the minimum tree reads every 27-bit sum one bit a cycle, most
significant first. It is a pipelined tree of 4:1 stages, three at 64 lanes. A
node stays undecided while the bits of its inputs agree, and keeps the lower
lane if they never differ, so the lower lane wins a tie. A second pass routes
S(s0 - 1) and S(s0 + 1) through the same nodes into the divider.

The divider is restoring and works in three 10-bit digits, one digit a cycle.
With a = S(s0 - 1) - S(s0), c = S(s0 + 1) - S(s0) and t = a + c, it forms
p = floor(16a / t), and q = floor((p + 1) / 2) - 4 is the interface's fraction
rounded half up. The measured speed is m = 8 s0 + q quarter pixels. The result
reaches the tracker 97 cycles after the last bin at 40 to 64 lanes, and 99
cycles at 66 to 80 lanes, where the tree has a fourth stage.

No clamp and no zero test are built. For an inner minimum, S(s0 - 1) is above
S(s0), because on a tie the lower lane would have won. So a is at least 1, t is
never zero, and because c is not negative, a is at most t. Then p lies in 0 to
16 and q in -4 to +4. At an edge lane the quotient is ignored and q is 0.

An abort at any point of the search drops all of it, and no result reaches the
tracker.

``SAD_LANES`` is planned at 64 and may be set from 40 to 80. It is chosen at
the first synthesis to bring the cell count nearest to 50,000. At 64 lanes a
valid minimum lies in lanes -31 to +30, which covers about 60 pixels a frame in
either direction.

Band tracker
~~~~~~~~~~~~

Each slot holds its speed, its lock flag and its runs of agreeing frames and
misses. The speed v is held in 12 bits and sign-extended to 16 for the status
and the override. The speed changes as soon as a measurement ends. Lock and
misses are counted once per frame, at the frame end, and a frame in which the
slot's band was not found is always a miss, even when the held slot's
measurement agreed (*Band detector interface*, Tracker).

The end-of-frame count lands four cycles after the table update, and waits
while a search runs. A measurement is valid only when its line's bin count B
equals that of the frame before. The tracker keeps that count from its last
end-of-frame count, so a result that arrives after its own frame has ended is
still judged against the frame before it.

Vector override
~~~~~~~~~~~~~~~

The pipeline has four registers: capture at the west pins, lookup and
distance, select, and the output register at the east pins. At s_mv_tuser the
override copies the block-row ranges of the active table and its two settings.
The ranges are rebuilt in the four cycles after every table update, so they lag
the table by four cycles. The slot that owns a block row depends only on the
copied ranges, so it is worked out while the previous block row streams.

Lock and speed are read once, at the block row's first vector. At the first
table update after the field's tuser, which comes after the tracker has applied
every result of the field's luma frame and just before that frame's
end-of-frame count, the override saves the lock flag and speed of every slot,
and the rest of the field uses the saved values. Ownership of
block rows and the timing rules for the motion estimator are given in *Band
detector interface*, Vector override.

Register ring and transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node receives three-byte packets with at least one idle cycle between
them and forwards every byte one ring_clk cycle after it arrives. After its
reset the node discards bytes, and forwards none, until it has sampled
ring_in_valid low. Register writes change only the ring's copy of the
configuration. The whole set crosses to the core after a write to UPDATE, once
when a ring reset ends, and when the core asks for it after a core reset. A
set that has reached the core takes effect at the next frame start.

Status is a snapshot taken during row 0, once the new table is active, and
once more after each reset. The snapshot falls due seven cycles after the
table update, three after the end-of-frame count has landed, and the core's
status is loaded into the held snapshot when its transfer launches. A snapshot
that falls due while one is in flight is taken when that transfer ends.

Both directions use a held set qualified by a toggle. The source holds the set
and flips a request toggle. The destination passes the toggle through a
two-stage synchronizer, loads the set when it sees a change, and returns an
acknowledge toggle the same way. A reset never changes a held set or snapshot
that the other side may still be loading, so a transfer in flight is completed
or dropped whole.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (µm)
     - Unit
     - Word
     - Words used
   * - 2
     - fakeram_256x64
     - 16.72 by 42
     - edge unit
     - eight 8-bit samples
     - 240 each
   * - 2
     - fakeram_256x64
     - 16.72 by 42
     - profile accumulator
     - four 16-bit bins
     - 240 each
   * - 4
     - fakeram_256x128
     - 16.72 by 84
     - SAD search
     - eight 16-bit bins
     - 240 each

The macros are single-port and every one of them sees at most one read and
one write in eight cycles. Chip enable is asserted only for an access. The
macros have a typical timing view only, so their arcs carry a 10% derate and
every timing and power figure that rests on them is an estimate.

The read path allows 218 ps of clock-to-output, 240 ps with the derate. Read
data goes straight into a register beside the macro, which leaves about
730 ps of the 1,000 ps cycle, after 30 ps of uncertainty, for the wire, the
register's setup and the local skew. Address, write data and enables come
from registers beside the macro pins against a setup of 50 ps (55 ps with the
derate). The SRAM clock pins hang on the register tree.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Uncertainty (hold, setup)
     - Pin
   * - core_clk
     - 1.0 ns
     - 10 ns
     - 8 ps, 30 ps
     - south, centre
   * - ring_clk
     - 10 ns
     - 10 ns
     - 300 ps
     - north

The two clocks are asynchronous. Every crossing, data and toggles alike, is
bounded by set_max_delay -ignore_clock_latency of 1.0 ns with set_false_path
-hold, and no clock groups are declared. The bound follows from the transfer
scheme. A destination loads the held set at least two of its cycles after the
first edge that can see the new toggle, which is 2 ns when core_clk is the
destination and 20 ns when ring_clk is. Data launched no later than the toggle
and bounded at 1.0 ns is therefore settled at least one core_clk cycle before
it is loaded.

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. In test_mode the reset pins
bypass the synchronizers. While a domain is in reset its input ports accept
nothing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - core_rst_n
     - 4 core_clk cycles
     - The internal reset lasts the pin pulse plus the synchronizer's two
       release edges. The gated groups need two edges, one to set the root
       gates' enable flops and one to clear the registers behind them.
   * - ring_rst_n
     - 4 ring_clk cycles
     - The ring's registers clear at the first edge. The core answers a
       transfer that was in flight within a few core_clk cycles, and the
       answer passes the ring's two synchronizer stages, so the handshake has
       settled within three ring_clk cycles and the ring then launches its
       configuration once.

The core reset is too short for the ring to answer. After its release the
core therefore waits 63 core_clk cycles before its first launch, by which time
the ring has finished loading any snapshot that the reset cut short. On either
side a new set is launched only when no transfer is in flight. What each reset
clears and what the other domain sees is given in *Band detector interface*,
Resets.

The block has two modes. In func, scan_en and test_mode are low. In shift,
both are high and both clocks run at 10 ns. There are 16 scan chains.
Fifteen hold the core_clk flops and one (bit 15) holds the ring_clk flops, so
no chain crosses a clock. Scan is inserted after synthesis and stitched by
location. Until then the scan ports stand in the RTL with scan_out tied low.
The clock gates' test enable is scan_en or test_mode, so every gate is open in
shift.

Clock tree and gating
---------------------

The capture registers of each stream sit behind a leaf gate whose enable is
that stream's tvalid pin, so only the tvalid flops and the gates' clock pins
run free. The stage after capture is behind a leaf gate enabled by the capture
stage's valid bit. Later stages hang from six root gates, one for each group:

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Group
   * - ``gclk_edge``
     - edge unit and band finder
   * - ``gclk_profile``
     - profile accumulator
   * - ``gclk_lanes``
     - SAD lanes and shift line
   * - ``gclk_search``
     - minimum tree, divider and tracker
   * - ``gclk_override``
     - select and output stages of the override
   * - ``gclk_transfer``
     - core side of the transfers

The root gates sit within about 20 µm of the clock pin. Each has an enable
flop beside it on the ungated clock, which samples the group's wake signal, so
a gate opens one cycle after wake rises. Wake is raised from the capture
stage's valid onward, which lets the first gated edge meet the data that the
second stage holds. In the override this keeps capture and lookup outside the
root gate and select and output inside it, and the latency stays four cycles.
A gate stays open while its domain's reset is asserted, so that synchronous
resets act, and until every valid bit behind it has cleared, so that
m_mv_tvalid falls.

Leaf gates come from register enables in the RTL. The lane registers are
enabled by the bins' valid bit, and synthesis may build that enable as leaf
gates, which the insertion budget below already allows for.

Few registers see every edge of the ungated clock, because each one there
costs clock power in idle. They are the two tvalid flops, the six enable
flops, the reset synchronizers and the core-side synchronizer stages, and
eight more whose move would cost a cycle: the stage-2 valid bits of both
streams, the two line-buffer chip enables, the line-length flags
(``length_valid``, ``length_same``) and the override's ``row_start_pending``
and ``use_saved``. Wake covers more than valid bits. A table update, a
pending snapshot or a settling transfer keeps the edge and transfer gates
open, and the profile gate opens on an early warning that a beat may enter
its first stage.

.. list-table::
   :header-rows: 1

   * - Stage at SS
     - Budget
     - Cell
   * - Root gate
     - 30 ps
     - ICGx4DC or stronger, at the clock pin
   * - Buffered tree
     - 200 ps
     - LVT clock buffers, wires on M5
   * - Leaf gate to its registers
     - 100 ps
     - ICGx4DC or stronger
   * - Total
     - 330 ps
     - limit 350 ps

The budget leaves 20 ps against the insertion limit. Skew must stay at or
below 80 ps at every corner.

The tree is built in this order:

#. A BUFx24 at the clock pin drives the six root gates (ICGx8DC) and a
   BUFx6f, which carries the free-running sinks. No tree buffer stands
   between the pin and a root gate.
#. Each root gate drives one BUFx24 beside it, which drives the wire to its
   group's tree. A gate that drives that wire itself is slower by over
   100 ps at SS.
#. Leaf gates below the root gates drive their registers directly. A leaf
   gate with more than 16 sinks, or with sinks spread over more than 40 µm,
   is cloned, and each copy takes the sinks of one region. A copy with more
   than 8 sinks is ICGx8DC. The capture gates on the free-running net keep
   one copy each and a tree behind them, because a tree ahead of them runs
   in idle too.
#. The free-running net has no built tree, because every buffer on it runs
   in idle. One BUFx4 drives the capture gates and one drives the
   free-running flops, each at the centre of its sinks, and both hang on
   the BUFx6f. The free-running flops lie in a few places across the die,
   so below their BUFx4 they are split in halves until each group has at
   most 8 flops within 40 µm, and each group has a BUFx2 of its own (ten
   in the routed design). This keeps their clock-pin slew under the 60 ps
   limit at TT. The slow-stage pass may size the BUFx4 cells up twice.
#. One tree is built behind each capture gate, one on each root gate's
   buffered net and one on ring_clk, with BUFx12 leaves and the wires
   estimated on M5. The ring_clk buffers ahead of the ring's gates are then
   set to BUFx4, and the two leaves of its free-running registers to
   BUFx6f, since that clock also runs in idle.
#. The nine capture gates are then moved beside their BUFx4. Left by their
   registers, near both die edges, they put 79 fF of wire on that buffer,
   which toggles in idle. The wire from each gate to its tree toggles only
   while the gate is open.
#. Each SRAM clock pin (25 fF) has a BUFx12 beside it, and one that is
   clocked later than the lanes' latest register is moved one tree level up.
#. A core_clk tree buffer or gate slower than 60 ps at SS, or whose flops
   see more than 52 ps of clock slew at SS before routing, is sized up,
   twice at most.
#. The SAD lanes hold about 60% of the core_clk registers and set the
   insertion delay. Inside each group, and then between the groups, each
   branch is delayed by a chain of BUFx2 cells until its latest register
   meets that of its siblings, but no later than the lanes' latest register.
   A root gate's chain stands behind the gate, so that it stops with it.
   A leaf gate whose earliest register comes more than 55 ps before the
   lanes' latest register then gets a chain behind it too, as long as its
   latest register stays within that bound.

Clock nets are routed on M5 and M6.

The flops that run free are the two tvalid flops, the six enable flops, the
synchronizer and reset synchronizer stages and a few in the ring node. They are
estimated at fewer than 50 of about 6,000 flops, well inside the 8% that may
run free.

The wake paths start at registers at the leaves and end at enable flops near
the root, so they lose the difference in insertion delay, about 300 ps
(estimate). That leaves about 670 ps, before the enable flop's setup, for a
shallow OR of valid bits and the wire to the clock pin.

The tvalid pins drive leaf gates whose clock pins lie about one leaf-gate
delay ahead of the registers. These two inputs therefore have about 100 ps
less than the other inputs of their stream.

Floorplan
---------

The RTL is frozen, and with it the outline. The flow sets the die and core
to the figures below (DIE_AREA and CORE_AREA of the floorplan stage), and the
limits hold the die area to at most 32,265 µm² as a goal. The floorplan and
scan check fails a placed design whose die or core differs from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Die
     - Core
   * - Width
     - 210.384 µm
     - 206.064 µm
   * - Height
     - 153.360 µm
     - 149.040 µm
   * - Area
     - 32,264 µm²
     - 30,712 µm²
   * - Aspect ratio
     - 1.372 to 1
     - 1.383 to 1

The outline is derived from the synthesized netlist. Its cells take
6,339 µm² and their scan flops grow by 573 µm², so 6,912 µm² of cells are
placed. With 15% growth to routing and the macros' 8,427 µm² (four 256x64
at 702 µm² and four 256x128 at 1,404 µm²), the core needs
(6,912 × 1.15 + 8,427) / 0.54 = 30,325 µm². At 1.4 to 1 its width rounds up
to 206.064 µm (477 sites of 0.432 µm) and its height to 149.040 µm (69 pairs
of rows of 2.16 µm), and a margin of 2.16 µm on each side gives the die.
The first synthesis at the freeze had 463 more cells, because it did not yet
keep every register as written, and gave a die one site column wider
(210.816 by 153.360 µm). The flow fixes the later outline, which the limits
hold as their goal. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test. The RTL last changed at 79a63c6.

Utilization is counted as standard cells, taps included, and macros over
the core area, without fill. Its tolerance around the specification's 54%
comes from two allowances. The rounding of the core up to whole row pairs
and sites adds at most 2.16 / 149.040 + 0.432 / 206.064 = 1.66% to its
area, which brings 54% down to 53.1%. The growth to routing is an estimate
and may fall 3 points either side of 15%, which moves utilization by
0.03 × 6,912 / 30,712 = 0.68 points. The outline script accepts 52.4% to
54.7%. The routed design's utilization is 52.96% (route-early-lift), with
the cells grown by 13.4% from synthesis.

The eight macros stand in one row along the north edge, flush with the core
edge, in back-to-back pairs. Each pair has its pin edges facing outward, so
every channel between pairs serves two pin edges and each channel at the ends
serves one. The macros take 8 × 16.72 = 133.76 µm of the 206.064 µm core
width. The remaining 72.304 µm is split into five equal channels of
14.448 µm on the 0.048 µm grid, and the east end channel also takes the
0.064 µm left over. The positions below are those of the final database of
route-early-lift, in die coordinates, in which the core starts at
x = 2.160 µm.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (µm)
     - y (µm)
     - Orientation
   * - line buffer, even words
     - 16.608 to 33.328
     - 109.200 to 151.200
     - R0 (pins west)
   * - line buffer, odd words
     - 33.328 to 50.048
     - 109.200 to 151.200
     - MY (pins east)
   * - profile accumulator, even words
     - 64.496 to 81.216
     - 109.200 to 151.200
     - R0
   * - profile accumulator, odd words
     - 81.216 to 97.936
     - 109.200 to 151.200
     - MY
   * - band profile, slot 0
     - 112.384 to 129.104
     - 67.200 to 151.200
     - R0
   * - band profile, slot 1
     - 129.104 to 145.824
     - 67.200 to 151.200
     - MY
   * - band profile, slot 2
     - 160.272 to 176.992
     - 67.200 to 151.200
     - R0
   * - band profile, slot 3
     - 176.992 to 193.712
     - 67.200 to 151.200
     - MY

Under the 42 µm macros the cells have a strip 101 µm tall and 92 µm wide
(9,320 µm²). Under the 84 µm macros the strip is 59 µm tall and 108 µm wide
(6,350 µm² before halos). The SAD lanes, tree and divider are estimated at
4,100 to 4,700 µm² before repair, which would fill the east strip to about 75%
on their own. The lanes therefore run in lane order from the east edge
westward and continue under the 42 µm macros as far as they need, so that the
shift line and the minimum tree join neighbours.

The edge unit sits at the west, beside the video pins and below the line
buffers. The band finder and the profile accumulator sit in the west centre.
The minimum tree, divider and tracker sit at the west end of the lanes. The
override stages lie on a straight path near the south edge from the vector
inputs to the vector outputs, three hops of about 70 µm. The root gates and
``clock_control`` sit at the clock pin in the south centre. The ring node sits
west of the first band profile macro, below the channel between the profile
accumulator and band profile macros, with its pins straight above it on the
north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west, upper half
     - s_video_tdata, tvalid, tuser, tlast
     - 35
   * - west, lower half
     - s_mv_tdata, tvalid, tuser, tlast
     - 35
   * - east, lower half
     - m_mv_tdata, tvalid, tuser, tlast
     - 35
   * - north, above the ring node
     - ring_clk, ring_rst_n, ring_in_data, ring_in_valid, ring_out_data,
       ring_out_valid
     - 20
   * - south
     - core_clk (centre), core_rst_n, scan_en, test_mode, scan_in, scan_out
     - 36

Signal routing uses M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and wide M8 and M9 straps with the block's supply pins on M9. The M5
straps cross the macros' M4 supply pins.

Vt plan
-------

Logic is RVT by default. Flops, clock buffers, clock gates and the paths that
need it are LVT. SLVT is used only on paths that are listed by name in the
flow, and far fewer are expected than the 28% of cells that the
specification allows. Timing repair may not add SLVT cells outside that list.
TT leakage is held to a third of the idle allowance, which is about 50 µW if
full load is near 1 mW (estimate).

Targets
-------

These are the specification's limits, each with the latest figure against it
and the run that gave it. Routed figures come from the final design, built by
``make signoff`` from a clean checkout of 0acddb1. Figures that rest on the
typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Checked by
     - Latest figure
     - Run
   * - core_clk
     - 1.0 GHz at SS, 0.63 V, 100 C
     - sign-off
     - setup WNS +64.7 ps at SS in func, routed and extracted
     - runs/route-early-lift (0acddb1)
   * - core_clk uncertainty
     - setup 30 ps, hold 8 ps, at SS and FF
     - sign-off
     -
     -
   * - ring_clk
     - 100 MHz, asynchronous, 300 ps uncertainty
     - sign-off
     -
     -
   * - Input delay
     - 400 ps (s_video), 450 ps (s_mv)
     - sign-off
     -
     -
   * - Output delay
     - 550 ps (m_mv)
     - sign-off
     -
     -
   * - Ring ports
     - 4.0 ns in and out
     - sign-off
     -
     -
   * - Cells
     - about 50,000 (estimate), with a ceiling of 100,000 in the limits,
       twice the estimate because synthesis settings alone move the count
       by about half. Sign-off fails a design over 1.5 times the ceiling.
     - sign-off and placement report
     - 47,428 after synthesis, 53,653 placed with taps, clock and hold
       buffers
     - runs/route-early-lift (0acddb1)
   * - core_clk skew
     - at most 80 ps
     - own script on the final layout
     - 72.4 ps at SS, 52.6 at TT, 56.0 at FF
     - runs/route-early-lift (0acddb1)
   * - core_clk insertion delay
     - at most 350 ps
     - own script on the final layout
     - 339.6 ps at SS
     - runs/route-early-lift (0acddb1)
   * - SLVT cells
     - at most 28%
     - own script
     - 0%
     - runs/route-early-lift (0acddb1)
   * - Utilization
     - 54%
     - own script in CI
     - 52.96% routed
     - runs/route-early-lift (0acddb1)
   * - Static IR drop
     - at most 3% per rail at full load, with 1.0 mW for each 256x64 and
       1.6 mW for each 256x128 spread over its footprint
     - sign-off
     - 1.19%
     - runs/route-early-lift (0acddb1)
   * - Full-load standard-cell power
     - reference for the two ratios
     - own power script
     - 1,570.5 µW at TT, extracted
     - *Power*, route-early-lift database
   * - Partial-load standard-cell power
     - at most 60% of full load
     - own power script
     - 54.1% (849.5 µW)
     - *Power*, route-early-lift database
   * - Idle standard-cell power
     - at most 15% of full load
     - own power script
     - 14.1% (221.3 µW)
     - *Power*, route-early-lift database
   * - Flops behind clock gates
     - at least 92%
     - own script
     - 99.3% (7,815 of 7,867)
     - runs/route-early-lift (0acddb1)
   * - Throughput (``pixels_per_cycle``)
     - 2 pixels in every cycle of a line
     - testbench, sign-off goal
     - 2.0
     - bench at 7d8aa88
   * - Band update (``band_update_cycles``)
     - at most 2,500 cycles from the band's last beat
     - testbench, sign-off goal
     - 241
     - bench at 7d8aa88
   * - Override latency (``override_cycles``)
     - 4 cycles
     - testbench, sign-off goal
     - 4
     - bench at 7d8aa88

Margins
~~~~~~~

The external port delays count from the mean clock arrival at the block's
registers, so the tree's insertion delay does not eat into them.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside, after uncertainty
     - Design
   * - s_video inputs
     - 400 ps
     - 570 ps
     - register within about 30 µm of the pins
   * - s_mv inputs
     - 450 ps
     - 520 ps
     - register beside the pins
   * - m_mv outputs
     - 550 ps
     - 420 ps
     - driven straight from the override's output registers, placed about
       100 µm west of the east pins (x 88.7 to 107.4 µm) behind buffers, the
       block's worst path at +64.7 ps in route-early-lift
   * - ring ports
     - 4.0 ns
     - 5.7 ns
     - registered at the ring node

A lane sums B - N terms, each at most 65,280. At 40 lanes this is at most
1,880 × 65,280 = 122,726,400, which is below 2\ :sup:`27` (134,217,728), so a
27-bit sum serves every allowed lane count. The accumulator is split into a
low part of 14 bits and a high part of 13 bits with a registered carry. Each
cycle adds only 14 bits, so the 64 lane adders can stay small and still close
at SS. The sum is complete one cycle after the last bin.

The band update follows the last bin through the lane pipeline, the minimum
tree, the divider and the tracker, in the time given under SAD search. With
the few cycles from the pins to the last bin it comes about 110 cycles after
the last beat, against 2,500. The testbench sends its probe vectors one block
row apart, so its figure of 241 cycles is an upper bound. The next search
cannot start for at least 13 rows, because slots are at least 12 rows tall and
one row apart.

Power figures
-------------

Standard-cell power is read at TT, 0.70 V, 25 C from the testbench's activity
by the project's power script (``make power``). The netlist is simulated at
gate level with the platform's cell models and the testbench's own SRAM and
clock-gate models, each window of activity is written as SAIF, and OpenSTA
reads it with the TT Liberty views of every Vt in the netlist. Macro power is
not part of the three figures. The script lists leakage by Vt, the
free-running flops and the clock trunk separately, and fails when a ratio is
over its limit.

The testbench runs core_clk at the period given by +period_ns, 1.0 ns when
none is given, and derives every edge, wait and time-out from it. Its
figures are in cycles and do not depend on the period. The power windows
run at the period of the design's first clock in design.json, and the
script reads each window's clock period back from its length and cycle
count and stops when it differs from the configured period by more than
0.1% (``make power-period-fails``).

.. list-table::
   :header-rows: 1

   * - Workload
     - Testbench run
     - Content
     - Frame period
   * - Full load
     - workload
     - 4K120, four 128-row bands, vector field streaming
     - 8,333,333 ns
   * - Partial load
     - partial
     - 4K60, one 64-row band, vector field streaming at 60 Hz
     - 16,666,667 ns
   * - Idle
     - idle
     - no video, ring quiet
     -

Both loads carry the whole vector field of every frame, 135 block rows of 240
vectors (32,400 vectors), at the frame rate of the video.

On a laid-out database (``make power POWER_DB=...``) the netlist is
written from the database without taps, fillers and decaps, and the clock
tree is propagated. Parasitics come from a given SPEF, from extraction on a
routed database, or from the placement estimate, in that order, and the
report says which. The clock tree's share (every buffer and gate from the
clock pins to the sinks, with the nets they drive) is listed apart.
``make power-gate-fails`` ties a root gate open in a copy of the database and
must see the idle figure fail.

A whole frame is too long to simulate at gate level, so the testbench runs
shortened frames of full-width lines and the script takes windows of known
kinds from them. The energy E of each window is read over its length t in
ns. A frame's period T_frame depends only on the frame rate, so it is given
in ns and does not change with the core clock. A whole-frame figure is the idle power plus what each kind of
window adds above it, weighted by its count n in a real 2,160-row frame::

    P  = P_idle + P_net + (1 / T_frame) × sum over kinds of n × ΔE
    ΔE = (E - P_idle × t - m × ΔE_vectors / 240) / rows

Here m is the number of vectors that entered during a window of luma rows,
because the testbench's vector bursts overlap luma rows. P_net is the
switching power of the two nets that the clock pins drive directly, from the
capacitance of their pins at core_clk's configured rate (1 GHz in releases
1.0 to 1.2) and at 100 MHz (ring_clk). The
timing tool does not count it, since those nets have no driving cell, and it
is added to all three figures.

.. list-table::
   :header-rows: 1

   * - Window
     - Content
     - n at full load
     - n at partial load
   * - Row 0
     - the frame's first row, with the table merge and the status transfer
     - 1
     - 1
   * - Plain row
     - a row outside any slot
     - 1,643
     - 2,094
   * - Band row
     - a row inside a slot, other than its last row
     - 508
     - 63
   * - Last row
     - a slot's last row, which feeds the SAD search
     - 4
     - 1
   * - Row after a last row
     - the row that follows a slot's last row
     - 4
     - 1
   * - Block row of vectors
     - 240 vectors
     - 135
     - 135

The rows add up to 2,160 in both workloads. A row's window runs from its first
beat to the next row's first beat, or to 1,000 cycles after its last beat if
the next row starts later. At 4K120 line pacing the next row comes first, so
the end of the search and the tracker update fall into the row after a last
row, which is therefore a kind of its own. At 4K60 they end within the 1,000
cycles, which are fewer than the 2,500 before a band's vectors may arrive.
Band rows are averaged over a whole band at full load, because the bin sums,
and with them the toggling, grow with the row inside a band. At partial load
the band's first row is left out, because the testbench reads the status
registers over the ring there.

A block row's window runs from its first vector in to the first vector of the
next block row, or to 8 cycles after its last vector leaves. Its ΔE is the
window's energy less that of a span of equal length at the same offset into
the next row, which holds the same luma activity and no vectors. The vector
increment is added to the luma increments because the two sit behind separate
root gates. Idle is measured directly, from 5,000 quiet cycles after the last
port traffic to the next traffic, over at least 50,000 cycles.

Everything outside the windows (horizontal and vertical blanking) counts at
the idle power, because the root gates close within a few cycles of the last
beat. The blanking timing of the format therefore does not enter, only the
frame period does. No window holds traffic on the register ring, so the
testbench's status reads are not counted.

The method assumes that a line arrives as one burst of consecutive beats. A
source that spreads its beats over the line opens and closes the edge unit's
gate more often, and that is not counted. The slots are not locked yet in the
measured frames, so every vector passes unchanged. The pins on the two
ungated clock nets are taken at the zero slew of an ideal clock, since the
synthesized netlist has no clock tree, and the gated branches at the slews
that their gates give.

Results
~~~~~~~

The routed design meets both limits. Its figures, by part, unit and SRAM,
are in *Power*, the power report that is handed over with the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power
     - Ratio to full load
     - Limit
     - Result
   * - Idle
     - 221.3 µW
     - 14.1%
     - 15%
     - meets
   * - Partial load
     - 849.5 µW
     - 54.1%
     - 60%
     - meets
   * - Full load
     - 1,570.5 µW
     -
     -
     -

These come from the final routed database of route-early-lift with
extracted parasitics, at TT, 0.70 V and 25 C, without the macros.

The first estimate, from the synthesized netlist before any layout, failed
both limits: 293.6 µW idle (28.1%), 640.4 µW at partial load (61.3%) and
1,045.3 µW at full load. Its idle figure is broken down below.

That estimate came from the synthesized netlist written on 25
December 2026 at 12:04 UTC (sha256 241bd3df6257), without layout or
parasitics, and the macros are left out because their view is typical only.
The activity is that of the testbench at commit 25811d7, simulated and read
on the same day.

.. list-table::
   :header-rows: 1

   * - Part of the idle figure
     - Power
   * - Leakage (LVT 17.7 µW, RVT 5.7 µW)
     - 23.6 µW
   * - 88 free-running flops on core_clk
     - 109.1 µW
   * - 28 free-running flops on ring_clk
     - 3.5 µW
   * - 37 clock gates on core_clk and 11 on ring_clk
     - 21.8 µW
   * - Ungated core_clk net, 269 fF of pins
     - 131.6 µW
   * - Ungated ring_clk net, 81 fF of pins
     - 4.0 µW

Most of the idle figure runs with the core clock itself. The ungated core_clk
net carries 37 clock gates of type ICGx4DC, whose clock pin (6.2 fF) loads it
more than twelve flops would, and the free-running flops include the 47 input
and control registers of the SAD search, which have no clock gate. The
full-load figure is about 1 mW, as planned, so the idle limit leaves about
150 µW for all that runs free.

Static IR drop is read at full load with the macro powers above, 10.4 mW for
the eight macros against about 1 mW (estimate) for the cells. That is about
16 mA on each rail at 0.70 V, and 3% is 21 mV.

RTL freeze
----------

The RTL is frozen, with its last change at 79a63c6, and the outline with it,
as given under Floorplan. ``SAD_LANES`` is 64, chosen at the first
synthesis. An RTL change from the freeze on needs a reason from a report, a
review finding or a failing test.

Release 1.1
-----------

The bench run ``tracker_two_writes`` failed on the frozen RTL, so release
1.1 changes it by a functional ECO, with ``rtl/`` left as frozen. The patch
``eco/rtl.patch`` takes band_tracker's pending count (update_captured,
update_delayed or update_pending high) out as ``count_pending``, and the
top feeds band_finder's busy input with ``search_busy | count_pending``.
band_finder then holds a table write until the count of the previous one
is made, as *Band detector interface*, Tracker, requires. The layout change
is made on release 1.0's final database by ``eco/eco1.tcl``, and the plan
of the ECO, its sign-off configuration band_detector_eco1 and its margins
are given in runs/eco1-clean2.rst and the integration notes.

Release 1.2
-----------

The bench run ``tracker_three_ends`` failed on releases 1.0 and 1.1, so
release 1.2 changes band_finder by a second functional ECO, applied after
release 1.1's patch. ``eco/eco2_rtl.patch`` folds every frame end that
arrives while one waits into the waiting one, as Band finder above gives:
pending_enabled takes frame_enabled & (pending_enabled | !pending |
merge_start), a change of one flop's next state with no new flop, clock
sink or scan cell, and band_tracker is unchanged. The layout change is made
on release 1.1's final database by ``eco/eco2.tcl``, and its sign-off
configuration band_detector_eco2, its margins and its records are given in
runs/eco2-clean.rst, runs/eco2-route.rst and runs/eco2-bench.rst.

Release 1.2.1
-------------

In release 1.2.1 band_finder's hold also covers a result that the search has
handed over and the tracker has not yet applied (``eco/eco3_rtl.patch``).
band_tracker's busy output (update_captured, update_delayed, update_pending
or staged high) is ORed with search_busy into the hold, because search_busy
falls with result_valid, the speed changes two gclk_search edges later, and
the override saves the speeds at the table update. The table is therefore
written only after every result has been applied, whatever the search gate
does. The layout change is made on release 1.2's final database by
``eco/eco3.tcl``: release 1.1's hold gate takes wake_tracker, the same OR
that synthesis built for the search gate, and release 1.1's count gate,
then unloaded, is removed. Its sign-off configuration is band_detector_eco3.
