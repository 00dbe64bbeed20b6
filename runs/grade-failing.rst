Release 1.2 timed at 909 ps
===========================

Before any layout of the 1.1 GHz grade, release 1.2's final database
(13f8876925b1) was timed at a 909 ps core period with the grade's
constraints (``constraints/func.sdc`` with ``CORE_PERIOD_PS=909``) and its
SPEF at SS, by ``make grade-failing`` (``scripts/grade/failing_groups.tcl``).
Each failing setup endpoint falls in exactly one group, and the script stops
if one falls in none or if the group counts do not add up to the timer's own
count and TNS. On 28 December it ran in 71 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - Group
     - Failing endpoints
     - Worst (ps)
     - TNS (ps)
   * - Ports
     - 8
     - -12.1
     - -44.5
   * - SRAM reads
     - 0
     -
     - 0.0
   * - SAD lanes and minimum tree
     - 12
     - -8.0
     - -48.6
   * - Root-gate enables
     - 0
     -
     - 0.0
   * - Other register paths
     - 1
     - -1.2
     - -1.2
   * - All
     - 21
     - -12.1
     - -94.3

The SAD group counts the lanes, the lane groups' broadcast registers, the
minimum tree and its root. The rest of ``u_sad_search`` counts as other
register paths. Only 21 endpoints fail, but 81 more lie between 0 and 20 ps
and 186 between 20 and 40 ps, so any change to the layout moves many paths
across zero.

Worst paths
-----------

Ports. All eight are m_mv outputs. The worst launches from the override's
output register, which sits about 100 µm west of the east pins. Its leaf gate
is lifted by seven delay buffers to the lanes' latency, so the register's
clock arrives at 352 ps against a mean of 329 ps, and a BUFx3 then drives
26.8 fF of wire (62 ps of cell, 48 ps of wire, 200 ps of slew)::

    352.13 ^ u_vector_override/m_mv_tdata[14]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    479.79 ^ u_vector_override/place2497/Y (BUFx3_ASAP7_75t_R)
    527.72 ^ u_vector_override/_3034_/A (INVx1_ASAP7_75t_R)
    670.39 v m_mv_tdata[14] (out)
    658.27   data required time                             slack -12.12

SAD lanes. Nine of the twelve end at ``lanes[16].magnitude``. The path is
logic depth on the broadcast bin: 110 ps of clock-to-output at a fanout of
11, a BUFx3 at a fanout of 15, about 450 ps of carry chain (OA211, OA31,
three MAJx2, OAI21, AOI21, AO21) and an XNOR2 into the absolute-difference
register, slack -8.0 ps. The other three end at ``tree[1].left_out`` from the
lane groups' ``bit_select``.

Other. ``u_sad_search/fill_count[0]`` to ``write_address[6]``, about twelve
gates of address increment and compare, slack -1.2 ps.

Causes and fixes
----------------

No SRAM read and no root-gate enable fails, and no group shows a path that
the layout cannot close, so the RTL stays as released. The port group is the
placement of the override's output registers: the grade fixes them beside the
east pins, and the capture registers of both streams beside the west pins,
before global placement (``flow/grade/port_registers.tcl``). The lanes and the
other register paths are logic depth at RVT, which repair closes with LVT
(``REPAIR_LVT=1``) from the clock tree stage on.

Not run here: hold, the shift mode, the FF corner, and any check with the
grade's own layout.
