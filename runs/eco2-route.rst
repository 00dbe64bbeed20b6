Release 1.2 ECO stage: one gate, five nets
==========================================

Release 1.2 changes band_finder's pending_enabled flop, whose next state
synthesis had made one AO21 (frame_end ? frame_enabled : pending_enabled).
``eco/eco2.tcl`` starts from a copy of release 1.1's final database
(bc9ff1c6a66c) and moves the AO21's frame_enabled input to a new OA31x2,
frame_enabled & (pending_enabled | !pending | merge_start), whose inputs are
nets of release 1.1: the flop's own QN through its existing inverter
(``u_band_finder/_1552_``), the pending flop's QN (``_0405_``) and
merge_start (``_0627_``, the AND3 of pending and the idle state). The stage
checks each of those cells and connections by name before it changes
anything. The gate goes into filler sites 0.26 µm from the centre of the
pins that it joins, under no M1 or M2 wire, and only the five nets whose
pins changed are routed, with every other net held as a special net.

The router checks corner spacing only between wires that it routes, so
release 1.1's stage capped two held line ends at points that an earlier
sign-off run had found. Release 1.2's stage finds them itself: after each
route it makes every net a plain net again and runs the router's own check
(``drt::check_drc``) on the window of the routed wires plus 1 µm. A marker
between a routed and a held net puts a cap on that held line end, and the
nets are routed again, up to four rounds. ``make eco2-route-check-fails``
shows the check finding a wire placed 8 nm from an M2 wire of the new net
in the routed database::

    marker: Metal Spacing on M2 at 33849 79546 between eco2_fold_enabled probe
    marker: Lef58EolKeepOut on M2 at 33897 79546 between eco2_fold_enabled probe
    marker: Lef58EolKeepOut on M2 at 33802 79546 between eco2_fold_enabled probe
    0 markers before the probe wire, 3 between it and eco2_fold_enabled

Trials
------

Trial 1 (ce2e831) routed the five nets with 0 markers in the first round,
so no cap was needed. Sign-off on its database with ``--only
logic,layout,decks,timing,goals -j 4`` passed every check but goals, whose
three bench figures that run did not measure: frozen (1 cell added, none
removed, resized or moved, 5 nets rerouted), equiv, rtl, routing, drc, lvs,
slack, clocks and electrical among them. Setup at SS read +64.75 ps
against release 1.1's +64.92 ps:

.. code-block:: text

    release 1.1   749.44 data required time  (reference u_sad_search/captured_value[2], 1329.44)
    trial 1       749.27 data required time  (reference u_sad_search/lanes[32].u_lane.magnitude[11], 1329.27)

The worst path is the output m_mv_tdata[3], with the same data arrival in
both. Its budget counts from the mean clock arrival of the core_clk
registers, which sign-off's SDC procedure gives as a reference register.
The mean moved by 0.0003 ps, and the reference became another register
whose own arrival is 0.17 ps earlier at SS. The mean moved because a new
branch of merge_start ran for 2 µm on the M3 track beside an edge-unit
clock leaf (``clknet_1_1__leaf_u_edge_unit\/_1736_``), whose capacitance
rose by 0.17 fF, so 374 flops of the edge unit arrive up to 0.15 ps later.

Trial 2 gave the five nets a non-default rule of double spacing. The router
stayed at 5 violations from its seventh iteration on and was stopped in the
eleventh.

Trial 3 (committed, cb18521) holds clock wires on M3 and above 2 nm wider
on each side, which keeps routed wires off the track beside them. It routed
with 0 markers in the first round. The edge-unit flops now arrive at most
0.04 ps later than in release 1.1 and the mean moves by 0.00008 ps, but the
reference register changes in the same way, and setup at SS still reads
+64.75 ps (the SS view's parasitics, same procedure). A move of the mean
by 0.00008 ps was enough to change the reference, so the 0.17 ps stood as a
loss against release 1.1's figure, with the cause above, until trial 4.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router markers
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Latest edge-unit arrival change (ps)
   * - release 1.1
     -
     - +64.92
     - +9.29
     -
   * - 1
     - 0
     - +64.75
     - +9.29
     - +0.15
   * - 2
     - 5, stopped
     -
     -
     -
   * - 3
     - 0
     - +64.75
     - +9.3 (stage's own extraction)
     - +0.04
   * - 4
     - 0
     - +78.88
     - +9.29
     - +0.04

Sign-off of trial 3's database in the project's folder, ``signoff run
signoff/band_detector_eco2.toml --only logic,layout,decks,timing,goals -j 4
--out build/signoff/eco2_trial3``, passed every check but goals, whose three
bench figures that run did not measure: frozen (1 cell added, none removed,
resized or moved, 5 nets rerouted), equiv, rtl, routing, drc, lvs, slack,
clocks, electrical and ir among them. ``make eco2-scripts`` passed whole on
the same database, with ``build/`` linked outside the checkout: targets
(insertion 339.6 ps and skew 72.4 ps at SS), scan-shift (16 chains, 7,863
flops), xcheck, power (idle 14.1%, partial load 54.1%), eco2-moved,
eco2-ring-hold (+18.7 ps in func, +32.5 ps in shift, at FF with an ideal
driver), eco2-liberty-compare (worst -2.27 ps at SS and -1.00 ps at FF, both
on a transition) and eco2-paths:

.. code-block:: text

    ss eco2_fold_gate   setup    555.0 ps  u_band_finder/state[1]$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ss eco2_fold_gate   hold     128.9 ps  u_band_finder/pending$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ff eco2_fold_gate   setup    766.2 ps  u_band_finder/state[1]$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D
    ff eco2_fold_gate   hold      57.1 ps  u_band_finder/pending$_SDFFCE_PN0P_/QN -> u_band_finder/pending_enabled$_DFFE_PP_/D

No round found a marker, so the caps and the second routing round were
never made in a real run: ``make eco2-route-check-fails`` shows the check
finding a wire that is too close, but not a cap that clears it.

The bench and mutant checks of band_detector_eco2 ran on their own
(runs/eco2-bench.rst). Its coverage and gate-level checks are left to the
clean run of all three releases.

Trial 4: the output margin
--------------------------

Trials 1 and 3 left setup at SS 0.17 ps below release 1.1's, on the output
m_mv_tdata[3], whose data arrival the ECO does not change. The path, as
sign-off's SS report of trial 3 gives it (clean run eco2-clean):

.. code-block:: text

    u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN (SDFHx1)     0.0695  0.4242
    u_vector_override/place2477/Y (BUFx3_ASAP7_75t_R)  30.19 fF, slew 0.1717, 0.0731  0.4973
    u_vector_override/_3045_/Y (INVx1_ASAP7_75t_R)              0.0785  0.5758
    place622/Y (BUFx2_ASAP7_75t_R)                              0.0446  0.6204
    output3705/Y (BUFx2_ASAP7_75t_R)                            0.0608  0.6812
    m_mv_tdata[3] (out)                                                 0.6845
    slack                                                               0.0647

The first buffer after the flop drives 30 fF of wire with a 172 ps slew,
which also slows the inverter after it. A probe on trial 3's final database
(one corner a session, the views' parasitics and the functional
constraints, not committed) swapped candidates for their low-Vt twins,
which have the same footprint and pin shapes in the kit's LEF:

.. list-table::
   :header-rows: 1

   * - Swap
     - m_mv_tdata[3] setup at SS
     - Worst setup at SS
     - m_mv_tdata[3] output hold at FF
   * - none (trial 3)
     - +64.75 ps
     - +64.75 ps
     - +139.0 ps
   * - place2477 to BUFx3_ASAP7_75t_L
     - +88.24 ps
     - +78.88 ps (m_mv_tdata[14])
     - +134.5 ps
   * - and _3045_ to INVx1_ASAP7_75t_L
     - +102.42 ps
     - +78.88 ps
     - +129.5 ps

The one buffer is enough: the path then has 9 ps more than the next output,
m_mv_tdata[14], whose path the ECO does not touch. The design already mixes
LVT and RVT cells in its rows (8,625 LVT cells in release 1.2's netlist
view, the clock tree among them).

Trial 4 (d62b46d) adds the swap to ``eco/eco2.tcl``, after the fold and
before routing. The stage checks the buffer's nets, its master and that the
twin has the same width, swaps the master in place and fails if the
location changed. No wire changes, so the same five nets are routed, with 0
markers in the first round. The stage's report lists the buffer under
"cells resized", and ``make eco2-paths`` reports the worst paths through it
as well as through the new gate. The goal on cells resized is now 1.

Sign-off of trial 4's database (sha256 13f8876925b1) in the project's
folder, ``signoff run signoff/band_detector_eco2.toml --only
logic,layout,decks,timing,goals -j 4 --out build/signoff/eco2_trial4``,
passed every check but goals, whose three bench figures that run did not
measure: frozen (1 cell added, 0 removed, 1 resized, 0 moved, 5 nets
rerouted), equiv, rtl, routing, drc, lvs, slack, clocks (slew 57.2 ps),
electrical, ir (1.19%) and power among them. Setup at SS is +78.88 ps on
m_mv_tdata[14] and hold +9.29 ps at FF. ``make eco2-paths`` on the same
database:

.. code-block:: text

    ss u_vector_override/place2477 setup     88.2 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]
    ss u_vector_override/place2477 hold     273.4 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]
    ff u_vector_override/place2477 setup    252.0 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]
    ff u_vector_override/place2477 hold     134.5 ps  u_vector_override/m_mv_tdata[3]$_SDFF_PN0_/QN -> m_mv_tdata[3]

The paths through the fold gate read as in trial 3. The clean run's
resumption (runs/eco2-clean.rst) builds this stage again.

Routing rounds in sessions of their own
---------------------------------------

No real run of the stage had found a marker, so its cap round had never run
(above). A probe then placed a short M3 wire of another net 8 nm past a
line end of eco2_fold_enabled, on the next track, in a copy of the start,
where the router's check on the routed database of trial 4, in a session of
its own, finds corner spacing to it and nothing else. The stage as
committed in d62b46d, run by hand on that start (not committed), routed
eco2_fold_enabled as in trial 4 and its check found no marker in round 1.
The same check in a fresh session on the round's database found the
corner:

.. code-block:: text

    MK {Corner Spacing} M3 32535 79621 {probe_stub eco2_fold_enabled}

Within one session the router keeps the held nets as it first read them, as
special nets, and it checks no corner spacing to special nets. Hand runs of
the stage with the check moved to a session of its own (not committed) then
found the corner in round 1 and capped the held line end, but round 2, in
the same session, routed the same wire again and the stage stopped with 1
marker; so did caps 22 nm long, and caps 38 nm wider on each side that
cover the routed wire's own track. A stage run that was given the cap
before its first round, in a fresh session, routed around it.

The stage now runs each round as a session of its own from the start:
``eco/eco2.tcl`` routes once with the caps found so far (``ECO_ROUND``,
``ECO_CAPS``), runs the check in a session of its own on the round's
database (``eco/route_check_run.tcl``), and writes the new caps and ends
with status 3 when it finds held line ends to cap; the make recipe
(``eco2_rounds`` in ``eco/eco2.mk``) runs up to four rounds. Both new files
are in the stage's stamp. Built again in the project's folder, the stage
found no marker on a routed net in round 1 and its final database is the
same, byte for byte, as trial 4's (13f8876925b1), so every sign-off and
script result above stands for it. The check in its own session also shows
4 markers on release 1.1's net u_band_finder/_0640_ alone (M2 at 24.615,
75.789: metal spacing and end-of-line keep-out between two of its own
shapes 8 nm apart), which no routed net shares, so the stage counts none of
them; sign-off's drc passed on releases 1.1 and 1.2 with that net
unchanged.

``make eco2-route-check-corner eco2-cap-round-probe`` builds the probe in
``build/eco2/cap_probe`` from the committed files: ``eco/cap_probe_find.tcl``
picks the stub on the stage's routed database (the first place beside an
M3 line end of eco2_fold_enabled where the check finds corner spacing and
nothing else), ``eco/cap_probe_start.tcl`` adds it to the wire of a held
net of the start and checks that it is clean there, and the stage's rounds
run on that start:


.. code-block:: text

    candidate M3 33768 79565 33786 79665: 1 corner markers with eco2_fold_enabled, 0 others
    probe start written with a stub of _000_ at M3 33768 79565 33786 79665
    round 1 marker: Corner Spacing on M3 at 33795 79565 between _000_ eco2_fold_enabled
    round 1: 5 markers in the window, 1 on routed nets, 1 new line ends to cap
    round 2: 4 markers in the window, 0 on routed nets, 0 new line ends to cap
    1 line-end caps on held nets: _000_
    router check markers 0, antenna violations 0
    the check finds the corner of _000_ beside eco2_fold_enabled in round 1, as it must
    the cap round clears the corner: no marker on a routed net after round 2 or later

(The 4 markers of each round that the excerpt leaves out are those of
u_band_finder/_0640_.) On the same probe start, the stage of d62b46d, run
by hand from a copy of its script, reported "round 1: 0 markers in the
window, 0 on routed nets, 0 new line ends to cap", and the target's test on
that report prints "the check missed the corner of _000_ beside
eco2_fold_enabled" (the copy then stopped on the constraints' path, which
its folder lacks, after its routing). The cap round has now run: a cap 2 nm long and 2 nm
wider on each side, in a round of its own, turned the router off the held
corner. Each of the two targets ran the probe once, about 9 minutes each,
on 6 threads, in two make calls; in one call (``make -k
eco2-route-check-corner eco2-cap-round-probe``) one probe run serves both.
The stub's wire is made by one procedure (``eco/cap_probe_stub.tcl``) in
both probe steps.
