Band detector interface
=======================

The band detector (``band_detector``) receives the luma stream of a video
frame, finds horizontal bands of scrolling text in it, measures the speed of
each band from one frame to the next, and replaces the motion vectors inside a
locked band that disagree with that speed. This page gives everything that can
be seen at the ports and through the register ring. It is the reference for
the testbench and for the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - core_clk
     - 1
     - in
     -
     - Core clock, 1.0 GHz
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - Core reset, active low
   * - ring_clk
     - 1
     - in
     -
     - Register ring clock, 100 MHz, asynchronous to core_clk
   * - ring_rst_n
     - 1
     - in
     - asynchronous
     - Ring reset, active low
   * - s_video_tdata
     - 32
     - in
     - core_clk
     - Two luma samples: pixel x in [9:0], pixel x + 1 in [25:16]
   * - s_video_tvalid
     - 1
     - in
     - core_clk
     - Beat valid
   * - s_video_tuser
     - 1
     - in
     - core_clk
     - First beat of a frame
   * - s_video_tlast
     - 1
     - in
     - core_clk
     - Last beat of a line
   * - s_mv_tdata
     - 32
     - in
     - core_clk
     - Motion vector: horizontal in [15:0], vertical in [31:16]
   * - s_mv_tvalid, s_mv_tuser, s_mv_tlast
     - 1 each
     - in
     - core_clk
     - Vector valid, first vector of a field, last vector of a block row
   * - m_mv_tdata
     - 32
     - out
     - core_clk
     - Vector after the override
   * - m_mv_tvalid, m_mv_tuser, m_mv_tlast
     - 1 each
     - out
     - core_clk
     - Copies of the input sidebands, four cycles later
   * - ring_in_data, ring_in_valid
     - 8, 1
     - in
     - ring_clk
     - Ring bytes from the previous node
   * - ring_out_data, ring_out_valid
     - 8, 1
     - out
     - ring_clk
     - Ring bytes to the next node
   * - scan_en, test_mode
     - 1 each
     - in
     -
     - Scan shift enable, test mode (both low in functional mode)
   * - scan_in, scan_out
     - 16 each
     - in, out
     - core_clk (bits 0 to 14), ring_clk (bit 15)
     - Scan chains (scan_out is low until scan insertion)

Neither stream has a ready signal, and both are sampled on every rising edge
of core_clk at which tvalid is high. The bits of s_video_tdata other than
[9:2] and [25:18] are not used. Vector components are signed two's complement
numbers in quarter pixels, positive to the east and to the south.

Video stream
------------

A frame begins with the beat that has s_video_tuser high. A line ends with the
beat that has s_video_tlast high. Beat k of a line (k from 0) holds pixels 2k
and 2k + 1. A line has between 256 and 1,920 beats and a multiple of eight
beats, so a frame is between 512 and 3,840 pixels wide. Beats before the first
tuser after a core reset are ignored. tvalid may be low between any two beats.

The line length L of a frame is the number of beats in its first line. Every
beat is counted, including those after the 1,920th, which are dropped. Lines
of more than 4,095 beats are not specified. A frame whose first line has not
ended when the next tuser arrives has no complete line. It reports a line
length of 0, and its line length never equals that of another frame.

The frame height is the number of lines (beats with tlast) between one tuser
and the next. A line that a tuser cuts short gives no row and is not counted.

Edges and row counts
~~~~~~~~~~~~~~~~~~~~

Gradients use the 8-bit sample p = tdata bits [9:2] or [25:18]. For pixel x of
row y (both from 0):

* gh(x, y) = \|p(x, y) - p(x - 1, y)\|, and gh(0, y) = 0.
* gv(x, y) = \|p(x, y) - p(x, y - 1)\|, and gv(x, 0) = 0.

Pixel (x, y) is an edge pixel when gh + gv is greater than EDGE_THRESHOLD. The
row count c(y) is the number of edge pixels in row y.

Bands
~~~~~

Bands are found by hysteresis on the row counts of rows 1 and below. Row 0 is
never part of a band, because it has no vertical gradient. Scanning down the
frame, a run starts at a row whose count is at least HIGH_COUNT, and continues
while the count of the next row is at least LOW_COUNT. The run ends at its last
such row, or at the last row of the frame. The row that ends a run (the first
row below LOW_COUNT) cannot start another one. A run of 12 to 128 rows is a
band. Shorter and taller runs are ignored. Of the bands found in one frame,
only the bottom-most four are kept.

Band slots
~~~~~~~~~~

Four band slots (0 to 3) hold the bands that are measured. The table of slots
that frame N builds is the active table of frame N + 1. It is built at the
start of frame N + 1 (during its row 0) from the active table of frame N and
the bands found in frame N, as follows.

1. The overlap of an occupied slot and a new band is the number of rows that
   they share. Pairs with an overlap are matched greedily, largest overlap
   first. On equal overlap the pair with the lower band (larger first row)
   goes first, then the pair with the lower slot number. A pair is matched only if
   neither its slot nor its band is matched yet. So every slot matches at most
   one band and every band at most one slot.
2. A matched slot takes the rows of its band and keeps its tracker and stored
   profile. Its band is found.
3. An occupied slot that is not matched but overlaps a new band, or lies
   next to one with no row between them, is freed.
4. Any other occupied slot that is not matched is not found. It counts a miss
   (see Tracker). It is held with its old rows, and still measured, until its
   third miss in a row, at which point it is freed.
5. Of the matched slots, the held slots and the unmatched new bands, only the
   four bottom-most (largest first row) are kept. A matched or held slot that
   is not kept is freed. Each unmatched new band that is kept takes a free
   slot, top-most band first, lowest slot number first. Such a slot is
   cleared: its tracker starts afresh and its stored profile is invalid.

Slots that are freed are empty. The slots of the active table never overlap,
and any two of them are at least one row apart.

A measurement that is still running when the next frame starts is finished
first. The new table and the end-of-frame count wait for it, and both are done
within row 0 of the new frame.

Profiles
~~~~~~~~

Bin b of a line holds pixels 2b and 2b + 1, so a line has B = min(L, 1,920)
bins. In each row of an occupied slot, bin b adds gh(2b) + gh(2b + 1). At the
last row of the slot, the sums over the slot's rows form the new profile of
that slot.

Measurement
~~~~~~~~~~~

With N the number of SAD lanes (64), lane s runs from -N/2 to N/2 - 1. In the
last row of a slot, lane s forms

    S(s) = sum over b from N/2 to B - 1 - N/2 of \|new(b) - old(b - s)\|

where new is the profile of this frame and old the slot's stored profile. The
minimum of S picks lane s0, the lower lane on a tie. The fraction is

    q = 4 (S(s0 - 1) - S(s0 + 1)) / (S(s0 - 1) - 2 S(s0) + S(s0 + 1))

rounded half up (toward positive infinity) and then clamped to -4 to +4. A zero
denominator gives q = 0. The measured speed is m = 8 s0 + q quarter pixels,
positive when the content moves east. The new profile is then stored for the
slot, replacing the old one.

A measurement is valid only when all of these hold:

* the stored profile was written in the previous frame (by the same slot),
* s0 is neither the first nor the last lane,
* B of this frame equals B of the previous frame.

Tracker
~~~~~~~

Each slot holds a speed v (quarter pixels), a lock flag, a run of agreeing
frames (0 to 4) and a run of misses (0 to 3).

At a valid measurement, if the slot has no speed yet (it was cleared since its
last valid measurement), v becomes m and the measurement agrees. Otherwise it
agrees when \|m - v\| is at most AGREE_THRESHOLD (with v before the update),
and v becomes v + floor((m - v + 2) / 4). An invalid measurement leaves v
alone and disagrees. A measurement ends, and v takes its new value, 100 to 125
core_clk cycles after the slot's last bin (its last beat, or the 1,920th beat
of a longer line).

Lock and misses are counted once per frame, at the end of the frame. A frame is
agreeing for a slot when its band was found and its measurement in that frame
agreed. Any other frame is a miss: a band not found, a measurement that
disagreed or was invalid, or no measurement at all. An agreeing frame adds one
to the agreeing run (up to 4) and clears the miss run. A miss adds one to the
miss run (up to 3) and clears the agreeing run. The slot locks when the
agreeing run reaches four. A locked slot drops its lock when the miss run
reaches three.

Stream errors
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Error
     - Detected at
     - Effect
   * - Overlong line
     - the 1,921st beat of a line, also after a length change has stopped the
       frame
     - Beats after the 1,920th are dropped. The frame is otherwise processed.
   * - Length change
     - a tlast on one of the first L - 1 beats of a line, or an L-th beat
       without tlast (not in the first line of the frame)
     - The error rule below
   * - Early frame
     - a tuser before the frame has reached the height of the previous frame,
       or in the middle of a line (neither applies to the first frame after a
       core reset)
     - The error rule below

A length change stops the frame at the beat where it is seen. That beat, its
row and the rest of the frame give no row count, no band and no profile row, so
no later measurement in the frame updates a tracker. At the end of a frame
with a length change or an early frame, the table built in it is discarded and
the active table carries over. Slots measured before the error keep their
updates, and their frame counts as agreeing or as a miss by its measurement
alone. Other slots count neither. A slot whose last row was cut short gets no
measurement, and its stored profile becomes invalid.

In lines of more than 1,920 beats the bins of a slot's last row are complete at
the 1,920th beat. A length change later in that line does not cut the
measurement, although the row gives no row count.

Vector override
---------------

The vector field of frame N starts with the vector that has s_mv_tuser high.
Vectors are counted from there. tlast ends a block row, so block row k (from 0)
covers luma rows 16k to 16k + 15.

At s_mv_tuser the override copies the rows of the active table, and
OVERRIDE_ENABLE and OVERRIDE_THRESHOLD as they stand in the configuration in
effect when that vector arrives. They hold for the whole field, the tuser
vector included.

A block row belongs to the slot that covers at least eight of its rows. Two
slots could do so only if no row lay between them, which the slot rules
exclude, and the lower slot number would then take the block row. A slot that
covers at least eight rows of no block row claims the block row that holds
more of its rows (the lower block row, larger k, on a tie), unless that block
row belongs to another slot by the first rule. If two slots claim one block row
this way, the one with more rows in it wins, and on a tie the lower slot
number. Block rows from 256 on belong to no slot.

The slot, its lock flag and its speed are looked up once for each block row, at
its first vector. A vector (vx, vy) in a block row whose slot is locked, with
override enabled, is replaced by (v, 0) when \|vx - v\| + \|vy\| is greater than
OVERRIDE_THRESHOLD. Every other vector passes unchanged. Every vector leaves
m_mv four cycles after it entered, with its tuser and tlast. While m_mv_tvalid
is low, m_mv_tdata, m_mv_tuser and m_mv_tlast hold their last values.

Lock and speed are read from the tracker as they stand at the lookup. Once the
luma frame in which the field started has ended and its end-of-frame count has
been made, the values that the tracker held just before that count are used
instead, so a late field is not cut by the next luma frame.

Timing rules for the motion estimator:

* The field of frame N starts after row 0 of luma frame N has ended and before
  luma frame N + 1 starts, and ends before luma frame N + 2 starts.
* Every vector of a block row that belongs to a slot arrives at least 2,500
  core_clk cycles after the last beat of that slot's last row.

The second rule cannot be met for a slot whose last row does not arrive in
luma frame N, because it lies below the bottom of a shorter frame or because a
stream error or an early tuser cut the frame. Such a slot is not measured in
frame N. Its block rows use the lock and speed that it had after the
end-of-frame count of frame N - 1, whenever their vectors arrive.

Vectors that arrive before the first s_mv_tuser after a core reset pass
unchanged.

Register ring
-------------

The ring carries packets of bytes on ring_in_data while ring_in_valid is high.
A packet is three bytes on consecutive cycles, with at least one idle cycle
between packets.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Hop count
   * - 1
     - Bit 7: write (1) or read (0). Bits 6:0: register address
   * - 2
     - Data

Every byte is forwarded on ring_out one ring_clk cycle after it is received.
A node decrements the hop count as it forwards it, and a hop count of 0 leaves
as 255. A packet that arrives with hop count 0 is addressed to this node. For
a read, the node replaces the data byte with the register's value. For a
write, it writes the data byte to the register and forwards it unchanged.
Bytes after the third within one run of valid cycles are forwarded unchanged
and ignored. A run of fewer than three bytes is forwarded, its first byte
decremented like any hop count, and not executed.
ring_out_data is zero while ring_out_valid is low. Reads of unused addresses
return zero, as do the unused bits of every register. Writes to unused
addresses or to status registers are ignored.

After ring_rst_n ends, the node discards bytes, and forwards none, until it has
sampled ring_in_valid low. A low sample in the last cycle of the reset counts.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - CONTROL
     - [0] DETECTOR_ENABLE, [1] OVERRIDE_ENABLE
     - 0x03
     - Enables
   * - 0x01
     - EDGE_THRESHOLD
     - [7:0]
     - 0x30
     - Edge pixel when gh + gv is greater than this
   * - 0x02, 0x03
     - HIGH_COUNT
     - [7:0], [3:0]
     - 0x180
     - Row count that starts a run
   * - 0x04, 0x05
     - LOW_COUNT
     - [7:0], [3:0]
     - 0x0C0
     - Row count that continues a run
   * - 0x06
     - AGREE_THRESHOLD
     - [7:0]
     - 0x04
     - Largest \|m - v\| that agrees, in quarter pixels
   * - 0x07, 0x08
     - OVERRIDE_THRESHOLD
     - [7:0], [15:8]
     - 0x0010
     - Largest vector distance that passes, in quarter pixels
   * - 0x09
     - UPDATE
     - [0] busy (read)
     - 0x00
     - A write of any value sends the configuration to the core

Writes change only the ring's copy of the configuration. The whole set is sent
to the core by a write to UPDATE, once at the end of a ring reset, and when the
core asks for it after a core reset. UPDATE busy reads 1 while a write to
UPDATE or the transfer after a ring reset is pending, while the core's request
after its reset is unanswered, and while a transfer is in flight. A write to
UPDATE during a transfer starts another one when that one ends.

A set that has reached the core takes effect at the next frame start
(s_video_tuser). EDGE_THRESHOLD, HIGH_COUNT, LOW_COUNT and DETECTOR_ENABLE then
hold for the whole frame that this tuser begins. Beats of the previous frame
that are still in the pipeline keep the settings of their own frame.
AGREE_THRESHOLD applies to every measurement that ends after the frame start,
including a measurement of the previous frame's last rows that is still
running. For a frame start inside the window in which a measurement ends (see
Tracker), either threshold may apply to that measurement. The vector override
takes its two settings at s_mv_tuser (see Vector override).

When DETECTOR_ENABLE is low in a frame, no row is counted, no band is found,
nothing is measured, and at the end of the frame every slot is freed, even in a
frame with a stream error. Line length, frame height and errors are still
measured.

Status registers
~~~~~~~~~~~~~~~~

Status is a snapshot, taken in row 0 of each frame once the new table is active
and the end-of-frame count has been made, and after each reset as described
under Resets. The first frame after a core reset takes none, because no frame
has ended. All status registers of the ring change in the same ring_clk cycle.
A read of several registers can span two snapshots, which FRAME_COUNT shows.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Function
   * - 0x10, 0x11
     - LINE_LENGTH
     - [7:0], [3:0]
     - Pixels in a line of the frame that ended, 2 min(L, 1,920)
   * - 0x12, 0x13
     - FRAME_HEIGHT
     - [7:0], [3:0]
     - Lines in the frame that ended
   * - 0x14
     - ERRORS
     - [0] overlong line, [1] length change, [2] early frame
     - Errors seen in the frame that ended
   * - 0x15
     - FRAME_COUNT
     - [7:0]
     - Frames ended since the core reset, modulo 256
   * - 0x20 + 8n
     - SLOT_FIRST_ROW (slot n)
     - [7:0] and, at + 1, [11:8]
     - First row of the slot
   * - 0x22 + 8n
     - SLOT_LAST_ROW
     - [7:0] and, at + 1, [11:8]
     - Last row of the slot
   * - 0x24 + 8n
     - SLOT_SPEED
     - [7:0] and, at + 1, [15:8]
     - Speed v, two's complement, quarter pixels (0 until the slot's first
       valid measurement)
   * - 0x26 + 8n
     - SLOT_STATE
     - [0] occupied, [1] locked, [2] profile written in the previous frame,
       [4:3] miss run, [7:5] agreeing run
     - Slot state
   * - 0x27 + 8n
     - SLOT_MEASUREMENTS
     - [7:0]
     - Valid measurements since the slot was cleared, modulo 256

The slot registers describe the active table of the new frame, with each
tracker after the end-of-frame count. An empty slot reads zero in every
field.

Transfer times
~~~~~~~~~~~~~~

Each transfer is a held set or snapshot with a request toggle, answered by an
acknowledge toggle. Each toggle passes a two-stage synchronizer, so the other
side sees it at the second or third edge of its own clock. The longest times
follow from that handshake.

.. list-table::
   :header-rows: 1

   * - Transfer
     - From
     - Until
     - Nothing in flight
     - Behind a transfer in flight
   * - Configuration
     - the ring_clk edge that samples the data byte of a write to UPDATE
     - the core holds the set
     - 2 ring_clk + 5 core_clk cycles
     - 5 ring_clk + 5 core_clk cycles
   * - UPDATE busy
     - the core holds the set
     - busy reads 0
     - 3 ring_clk cycles
     - 3 ring_clk cycles
   * - Status
     - the snapshot in row 0
     - every status register holds it
     - 4 ring_clk + 3 core_clk cycles
     - 8 ring_clk + 8 core_clk cycles

All of these are well inside the 60 ring_clk cycles that the testbench allows
for a transfer.

Resets
------

Each reset is asserted asynchronously and released in step with its own
clock. While a domain is in reset, its input ports accept nothing. Counting
from the first rising edge of the domain's clock that comes at least a setup
time after the reset pin rises, the domain is still in reset at the first and
second edges, and its ports accept a beat, a vector or a ring byte from the
third edge on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - The other domain
   * - core_rst_n
     - 4 core_clk cycles
     - Every core register: band table, trackers, stored-profile flags, the
       override pipeline, the core's configuration (reset values), status
       snapshot state. m_mv_tvalid is low from the first core_clk edge that
       comes at least a setup time after core_rst_n falls, and m_mv_tdata,
       m_mv_tuser and m_mv_tlast are zero from the second.
     - The ring keeps its registers. It receives one snapshot of the core as
       it stands no sooner than 63 core_clk cycles after the reset ends, and
       sends its configuration when the core asks for it.
   * - ring_rst_n
     - 4 ring_clk cycles
     - Every ring register: configuration (reset values), status registers
       (zero), packet state. ring_out_valid and ring_out_data are low from
       the first ring_clk edge that comes at least a setup time after
       ring_rst_n falls.
     - The core runs on. When the reset ends the ring sends its
       configuration to the core once, and asks for a snapshot, which the core
       answers by sending its latest snapshot again. Status reads zero until
       that snapshot arrives.

After a core reset the core uses the reset configuration until the ring's set
arrives, and then from the next frame start. A set or snapshot that is in
flight when either reset is asserted is either completed or dropped whole.
After a ring reset the core can receive the last set sent before the reset once
more, and after a core reset the ring can receive the last snapshot once more.
Either arrives unchanged and ahead of the fresh one. Both resets may be
asserted together, in any order and overlap.
