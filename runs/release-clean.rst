Clean run for release 1.0
=========================

This run is ``make signoff`` from a clean clone of e540ea8 with an empty
build folder, so no stage was copied in. Before it, the outline was fixed in
the flow, the utilization check was tightened, the bench gained the mutant
scenes, and the cells row left the pending list. The back end ran on 6
threads, and sign-off ran with ``-j 8 --record``. The run started at 19:59
and ended at 00:51 the next day (4 h 52 min). For its first two hours another clean run
of ef0474a shared the machine. That run had the same flow and an older
bench. It wrote the same netlist, placed database and tree database as this
one, byte for byte, and was stopped in detailed routing so that this run
could have the machine.

Result
------

::

    PASS  goals        4 of 4 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1642 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN band_detector (not signed off): 26 passed; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project script passed (targets, scan-shift, xcheck and power), and
``--record`` wrote the same 18 figures to runs/signoff.csv as before. The
run reproduces route-early-lift exactly. The synthesized netlist and the
placed, tree, routed and final databases have the same sha256 as that run's
(final database f94662833c26), and so do the GDS and the sign-off figures. The
figures of the README and of the specification's target table therefore
hold for this run unchanged.

.. image:: route-early-lift.png

The picture of the final database, drawn by ``flow/image.tcl`` (placement
density over the macros), is the same file, byte for byte, as the one drawn
for route-early-lift. The GDS differs from that run's only in the date
fields of its library and structure headers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 6 min
     - 47,428 cells
   * - Floorplan, power grid, scan
     - 3 min
     - die 210.384 by 153.360 µm, 16 chains
   * - Placement
     - 12 min
     -
   * - Clock tree
     - 10 min
     -
   * - Global and detailed route
     - 2 h 21 min
     - 13,358 violations after the first pass, 0 after the seventh
   * - Finish and ECO round
     - 1 h 28 min
     - 73 hold buffers, 0 violations after five passes
   * - Views
     - 5 min
     -
   * - Sign-off and project scripts
     - 27 min
     - SIGNOFF OPEN, every script passed

Worst paths
-----------

Setup at SS in the functional mode ends at an m_mv output (+64.7 ps)::

    Startpoint: u_vector_override/m_mv_tdata[3]$_SDFF_PN0_
    Endpoint: m_mv_tdata[3] (output port clocked by core_clk)
         1.7257    0.0350    0.0695    0.4242 ^ u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        30.1891    0.1717    0.0731    0.4973 ^ u_vector_override/place2477/Y (BUFx3_ASAP7_75t_R)
         0.6189    0.0419    0.0785    0.5758 v u_vector_override/_3045_/Y (INVx1_ASAP7_75t_R)
         2.0762    0.0189    0.0446    0.6204 v place622/Y (BUFx2_ASAP7_75t_R)
        11.4147    0.0687    0.0608    0.6812 v output3705/Y (BUFx2_ASAP7_75t_R)
                                        0.6845   data arrival time
                             -0.5500    0.7493   output external delay
                                        0.0647   slack (MET)

The register sits about 100 µm west of the east pins, and a BUFx3 drives
30 fF of that wire into an INVx1. The next step would be a region for the
override's output registers near the east edge, or a larger first buffer,
so that the wire is driven once and hard.

Setup at SS in scan shift is widest on the crossings' one-period bound
(+829.4 ps)::

    Startpoint: u_config_sync/held_config[53]$_DFF_P_ (clocked by ring_clk)
    Endpoint: u_config_sync/received_config[53]$_SDFF_PN1_ (clocked by core_clk)
    Path Group: path delay
                                        0.1379   data arrival time
                              1.0000    1.0000   max_delay
                                        0.8294   slack (MET)

The clocked paths in shift keep more than 3.6 ns. Nothing needs to be
tried here.

Hold at FF is worst on a ring input (+6.3 ps, both modes)::

    Startpoint: ring_in_data[1] (input port clocked by ring_clk)
    Endpoint: u_register_ring/ring_config[1]$_SDFF_PN0_
     1    6.4630    0.0166    0.0080    0.1535 ^ ring_in_data[1] (in)
     1    0.5571    0.0134    0.0380    0.1915 ^ hold4647/Y (HB4xp67_ASAP7_75t_R)
     ...
                              0.3000    0.4586   clock uncertainty
                                        0.4515   data required time
                                        0.4579   data arrival time
                                        0.0063   slack (MET)

The path carries five hold buffers against the ring's 300 ps of hold
uncertainty. The next step would be a hold margin of about 15 ps for the
ring inputs alone in the ECO round's repair, which costs nothing at the
ring's 10 ns period.

Margins
-------

The clock-pin slew is 57.2 ps at TT against 60, on the 20 flops of the
lanes leaf ``clkbuf_leaf_54_gclk_lanes_tree_regs``. The leaf is a BUFx24
whose flops spread over 8 by 37 µm, close to the tree's 40 µm cluster
diameter, so the slew is set by the leaf's own wire. Splitting such leaves
(cts-slew-split) raised the lanes' balancing ceiling by 4 to 6 ps each
time. No change at the wire's cause was tried in this session, because
none could be routed and signed off in it. The margin is recorded as it
stands. The next trial would be a smaller cluster diameter for the lanes
tree alone. Hold keeps 6.3 ps at FF and the insertion delay 10.4 ps at SS.

Hand-off files
--------------

After the run, its clone was brought to a4562bd, which changes only the
power scripts, documents and records, and the Release 1.0 section of the
README was followed as written. ``make views`` found every view up to date
(3 s), ``make power POWER_DB=build/flow/final/band_detector.odb`` took
5 min 27 s on the simulation windows that the run had left, and ``make
power-doc POWER_DB=build/flow/final/band_detector.odb POWER_RUN=release-clean``
wrote doc/power.rst in 7 s. Nothing was missing from the README's steps.

Not checked
-----------

The power figures of ``make signoff``'s own power run (14.3% idle, 54.2%
partial load) come from the power script of e540ea8. It left 101
gated-clock nets without wire parasitics. The fixed script, run on this
run's database, gives 14.1% and 54.1%. Those are the figures in the README
and in the power report, which was written by ``make power-doc`` after the
run.
