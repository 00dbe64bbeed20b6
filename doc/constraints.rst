Timing constraints
==================

The band detector has two clocks, core_clk and ring_clk, with no fixed phase
between them. It is signed off in two modes, functional and scan shift, and
each mode has its own SDC file. The SDC files give times in ps and
capacitances in fF, as the ASAP7 libraries do.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - scan_en, test_mode
   * - constraints/func.sdc
     - Sign-off, functional mode
     - 0, 0 by case analysis
   * - constraints/shift.sdc
     - Sign-off, scan shift
     - 1, 1 by case analysis
   * - constraints/band_detector.sdc
     - Implementation flow, and the body of func.sdc
     - free, timed as inputs on core_clk

The flow reads band_detector.sdc, which leaves scan_en and test_mode free so
that timing repair sees the functional paths and the scan paths together and
fixes hold on the shift paths. The file sources nothing of the
project's own, so the flow can copy it to another folder. It is also the
functional mode once func.sdc has set the case analysis in front of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, functional (ps)
     - Period, shift (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - core_clk
     - core_clk
     - 1000
     - 10000
     - 30
     - 8
   * - ring_clk
     - ring_clk
     - 10000
     - 10000
     - 300
     - 300

Every input, the clock ports included, is driven by a BUFx4_ASAP7_75t_R, and
every output drives 10 fF. Cell and net delays are derated by 5% early and
late. The fakeram_256x64 and fakeram_256x128 macros have a typical timing view
only, so their delays and their setup and hold checks are derated by 10% each
way instead, and every figure that rests on them is an estimate.

The ring_clk hold uncertainty of 300 ps applies to every ring_clk register to
register path, the scan shift path of chain 15 included, and to the ring
inputs. Each of these paths needs nearly 300 ps of minimum delay, which the
flow adds as hold buffers.

Port budgets
------------

A port delay is the time that the neighbouring block uses outside the
boundary. It counts from the mean clock arrival at the registers of its clock
(the procedure ``at_mean_arrival``), so the registers at the ports must sit
close to that mean. The time left inside is the period, less the outside delay
and the setup uncertainty. For an input it covers the path from the pin to the
register and that register's setup time, and for an output the clock-to-output
delay of the register and the path to the pin.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - s_video_*
     - core_clk
     - 400
     - 570
   * - s_mv_*
     - core_clk
     - 450
     - 520
   * - m_mv_*
     - core_clk
     - 550
     - 420
   * - scan_in[14:0], scan_out[14:0]
     - core_clk
     - 500
     - 470
   * - ring_in_*, ring_out_*
     - ring_clk
     - 4000
     - 5700
   * - scan_in[15], scan_out[15]
     - ring_clk
     - 5000
     - 4700

The stream and ring figures are the specification's. Every other port gets
half the period of its clock. In shift mode the core_clk ports get 5000 of the
10000 ps period (4970 inside), and the ring_clk ports keep the figures above.
Every minimum delay is 0, so the outside holds its data until the mean clock
arrival and the path inside must cover the register's hold time and 8 ps of
core_clk hold uncertainty (300 ps on ring_clk).

Because scan_out is timed at speed in functional mode, the last register of
each chain must be placed near the south pins. scan_en and test_mode take
500 ps on core_clk in band_detector.sdc only. Their paths into ring_clk
registers then fall under the crossing bound below.

Crossing bound
--------------

Every path between ring_clk and core_clk, in either direction, is bounded by
``set_max_delay -ignore_clock_latency`` of 1000 ps and has no hold check. The
bound counts from the launching register's clock pin to the capturing
register, setup included, without either clock's latency.

Configuration crosses from the ring as a held set with a toggle, and status
crosses back as a held snapshot with a toggle, each through a two-stage
synchronizer (config_sync, status_sync). The held data is launched no later
than the toggle. If the toggle reaches the first stage at time t, that stage
samples it at the first edge E at or after t. The capture register is enabled
by the second stage's output, directly or through its clock gate, so it takes
the data no earlier than E + 2 periods of the capturing clock. The data
arrives by its launch time plus 1000 ps, which is at most t + 1000 ps and so
at most E + 1000 ps. On core_clk that leaves at least one period, less setup,
between the data settling and its capture, and on ring_clk nearly 19000 ps.
A slower toggle only delays the transfer.

Reset bound
-----------

core_rst_n and ring_rst_n are asynchronous. Each is asserted straight at the
clear pins of its reset_synchronizer and released through its two stages, so
the pins carry no input delay and no hold check. In test_mode the bypass mux
connects each pin straight to the synchronous resets of its domain, where the
tester holds the pins through the shift. Both modes and the flow bound the
pins at the shift period (10000 ps), because a bound of 1000 ps held back
hold repair on the ring_clk registers, whose inputs need about 300 ps of
padding for the ring's hold uncertainty, and the reset reaches them through
the same logic. In functional mode the bound covers only the wire to the
synchronizers' clear pins.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - set_case_analysis 0 on scan_en and test_mode
     - functional
     - The chip ties both pins low in operation.
   * - set_case_analysis 1 on scan_en and test_mode
     - shift
     - The tester holds both pins high for the whole shift.
   * - set_max_delay 1000 -ignore_clock_latency between ring_clk and core_clk
     - both
     - The clocks are asynchronous, and every path between them ends in a
       synchronizer or in held data that a synchronized toggle enables.
   * - set_false_path -hold between ring_clk and core_clk
     - both
     - Hold has no meaning between asynchronous clocks.
   * - set_max_delay 10000 -ignore_clock_latency from core_rst_n and ring_rst_n
     - both
     - The resets are asynchronous and released through reset synchronizers.
       In shift the tester holds them through the shift, and test_mode routes
       them past the synchronizers into the synchronous resets.
   * - set_false_path -hold from core_rst_n and ring_rst_n
     - both
     - As above.

There are no clock groups, no multicycle paths and no false paths inside one
clock. Scan chains do not cross between the clocks, since chain 15 holds the
ring_clk registers alone.
