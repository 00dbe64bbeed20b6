Routing the release 1.1 ECO
===========================

Trials 1 to 6 were run on 26 December and trials 7 to 9 on 27 December.
The committed stage is trial 9's.

The ECO stage (``eco/eco1.tcl``) adds eleven cells to a copy of release
1.0's final database and must route only the nets whose pins changed. Each
trial below started from that copy (sha256 f94662833c26) and ran the stage
by hand on 6 threads, with the same environment as ``make eco1``. Trials 2
and 5 were then filled and streamed by the flow's finish script and judged
by sign-off with ``--only``. The trials are listed in order, and each
decided the next.

.. list-table::
   :header-rows: 1

   * - Trial
     - Held nets
     - Nets routed
     - Router
     - Sign-off routing and DRC
   * - 1
     - none (wires of the changed nets removed)
     - every net
     - stopped at 30% of the first pass (7.6 min, 19 GB)
     - not run
   * - 2
     - special wires, cells clear of clock wires
     - 24 changed, 25 over a new cell
     - 0 markers, 10 min
     - 33 routing and 8 DRC violations
   * - 3
     - as 2, nets near the new guides as FIXED copies
     - as 2
     - 1,408 markers after the first pass; stopped
     - not run
   * - 4
     - as 2, special copies 24 nm wider
     - as 2
     - 557 markers after four passes; stopped
     - not run
   * - 5
     - as 2 with the wires' patches, cells under no M1 or M2 wire
     - 24 changed
     - 0 markers, 9 min
     - 2 routing and 1 DRC violations, corner spacing on M3
   * - 6
     - as 5, routed nets with twice the usual spacing from M3 up
     - 24 changed
     - 100 markers after four passes; stopped
     - not run
   * - 7
     - as 5, ring hold buffers moved; caps on held M2 and M3 line ends
     - 24 changed
     - 226, 43, 41, ... 27 markers after eight passes; stopped
     - not run
   * - 8
     - as 7, caps on M3 only and 2 nm long
     - 24 changed
     - 350, 49, 83 markers after three passes; stopped
     - not run
   * - 9
     - as 7, caps only on the two held line ends of trial 5's violations
     - 24 changed
     - 62, 2, 5, 0 markers, 0 at the end
     - clean: routing 0 and DRC 0 violations

Trial 1 showed that ``detailed_route`` on a routed database routes every
net again: its first pass worked over the whole die, as the hold-repair
round of release 1.0 does, and neighbouring wires and clock trunks would
have moved.

In trial 2 every other signal net was held as a special net, with its
shapes copied into special wires and its own wire detached and attached
again after routing. The first runs stopped in the router's access point
update (signal 11, then DRT-0300), on the access points that the database
kept from its earlier route. Clearing them and using a full global route
in place of the incremental one mended that. The router then reported no
marker, but sign-off's routing check found 33 violations and its DRC 8,
all between a new wire and a held one::

    fail rules/Corner_Spacing/M3: 14 ... net4666 and u_sad_search/net2728 at 104.499 104.971 um
    fail rules/Lef58EolKeepOut/M4: 6 ... eco1_count_pending and u_band_finder/_0417_ at 26.684 76.992 um
    fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The held net ``u_band_finder/_0417_`` has a patch on M4 at x = 26.633 to
26.666 µm (``RECT ( 20 -12 53 12 )`` in the DEF), and the wire iterator
that copied its shapes leaves patches out, so the router never saw it. The
router also does not check end-of-line and corner spacing against special
wires, so the other violations lay against shapes that it did see. The 25
nets that ran over a new cell were routed again, and one of them moved the
clock-pin slew of u_sad_search/pack[82] from 57.207 to 57.381 ps, with setup
at SS from +64.748 to +64.692 ps.

Trial 3 held the nets within a micron of the new nets' guides as regular
nets with a FIXED copy of their wire. The router spent about 3 minutes on
each tenth of its first pass and ended it with 1,408 markers: it routes a
fixed net again and only skips writing it back. Trial 4 widened the
special copies by 24 nm to keep new wires clear of the unchecked rules,
and the wider copies then covered the routed nets' own pins.

Trial 5 keeps trial 2's method and removes both causes. A new cell goes
first to filler sites under no M1 or M2 wire, which every one of the eleven
found within 4 µm of rows of its logic, so no base net is routed again.
The patches of the held wires are read from the start's DEF (87,284 patches
on 36,296 nets) and copied with the other shapes.

Sign-off with ``--only routing,drc,clocks,slack,frozen,electrical`` on
trial 5's final database then found::

    FAIL  routing      4 of 5 items passed
            fail rules/Corner_Spacing/M3: 2 ... eco1_count_pending and net3866 at 26.739 76.201 um,
            net5866 and u_band_tracker/_0279_ at 57.519 76.877 um
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (57.52, 76.88)

Both are corner spacing between a routed wire and a held one, which the
router does not check against special wires. The first lies between the
line ends of two vertical M3 wires on neighbouring tracks (x = 26.721 and
26.757 µm), where a held wire made longer would still stand at the legal
side spacing, so only a wider held copy would show it to the router, and
trial 4 showed what that costs. The stage was
committed in this state (3a11b44), and the two violations stand in
signoff/pending. Trial 6 gave the 24 routed nets a non-default rule of
twice the usual spacing from M3 up (0.036 µm on M3, up to 0.064 µm on M7),
to keep them off the neighbouring track of a held wire. The router went
from 164 markers after its first pass to 100 after its fourth, on 4
threads, and was stopped. Where the markers lay was not read.

.. list-table:: Release 1.0 against trial 5 (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-clean)
     - Trial 5
   * - Setup at SS, func
     - +64.748 ps
     - +64.916 ps
   * - Hold at FF
     - +6.336 ps
     - +9.285 ps
   * - Clock-pin slew at TT (u_sad_search/pack[82])
     - 57.207 ps
     - 57.378 ps
   * - Skew at SS (sign-off's)
     - 69.763 ps
     - 69.763 ps
   * - Mean core_clk arrival at SS
     - 305.676 ps
     - 305.676 ps
   * - Nets routed again (frozen check)
     - none
     - 24 (11 new)
   * - Router markers, sign-off routing, sign-off DRC
     - 0, 0, 0
     - 0, 2, 1

The clock-pin slew rose by 0.17 ps although no clock net and no base net
but the 13 whose pins changed was routed again. The pin's leaf net,
clknet_leaf_54_gclk_lanes_tree_regs, spans x = 94.5 to 102.1 µm and
y = 65.3 to 101.9 µm. The nine ring-input hold buffers stand just above it
(x = 100.8 to 104.1 µm, y = 103.7 to 105.8 µm), and the ring nets routed
again run from them to the next hold buffers at about (94, 101) µm, along
the top of that leaf. Their new wires are the likely cause through
coupling. This was read from the DEF and not tried: putting the ring hold
buffers after the last hold buffer of each input, near the ring registers
at x = 60 to 75 µm, would keep them away from the lanes' tree. The insertion delay and skew of ``make targets`` were not run
on trial 5's database.

Trials 7 to 9: the ring hold buffers and the corner spacing
------------------------------------------------------------

From trial 7 on, each ring input's hold buffer goes in front of the last
buffer of its chain, beside it (x = 81.7 to 83.9 µm, y = 94.2 to 97.5 µm),
in place of after its input buffer. The chain runs from the input buffer
through two hold buffers to the ring registers' logic, and the two ring
nets routed again now join the second hold buffer, near the registers,
and no longer start at the input buffers above clknet_leaf_54. The ring
registers' hold then still has the HB2xp67 on every path from the port.
The ECO still adds 11 cells and routes 24 nets, and no further base net
runs over a new cell.

Trial 7 gave every held M2 and M3 shape within 3 µm of a routed net's pins
a cap at each end along its length, 13 nm long and 2 nm wider on each side,
so that the router's own spacing check would keep a routed line end off a
held corner (and 31 nm from a held line end on the same track). The
markers fell from 226 to 27 after eight passes and the trial was stopped.
The markers after the first pass lay around band_tracker's count flops
(x = 54 to 57.5 µm, y = 76.5 to 77.6 µm), where the three QN nets are
routed again through dense pins: a cap also bars a routed wire that merely
passes a held line end on the neighbouring track, which the rules allow.
Trial 8, with caps on M3 alone and 2 nm long, had 350, 49 and 83 markers
after three passes and was stopped.

Trial 9 caps only the two held line ends where trial 5's sign-off routing
check found a routed corner too close (net3866 at x = 26.757, y = 76.199
µm and net5866 at x = 57.501, y = 76.877 µm, each M3 shape within 50 nm of
the point: 8 caps). The router ended with 0 markers, and sign-off on the
finished database (sha256 bc9ff1c6a66c) with ``--only
routing,drc,clocks,slack,frozen,electrical`` and ``-j 4`` passed all six
checks::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        42 of 42 items passed, 478 s
    PASS  routing      5 of 5 items passed, 946 s
    PASS  clocks       16 of 16 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 1769 s

The caps name places found by a sign-off run of an earlier trial, so they
hold for this stage as committed. A change that moves the routed nets can
bring corner-spacing violations elsewhere, which sign-off's routing and
DRC checks would show.

.. list-table:: Release 1.0 against trials 5 and 9 (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-clean)
     - Trial 5
     - Trial 9
   * - Setup at SS, func
     - +64.748 ps
     - +64.916 ps
     - +64.916 ps
   * - Hold at FF
     - +6.336 ps
     - +9.285 ps
     - +9.285 ps
   * - Clock-pin slew at TT (u_sad_search/pack[82])
     - 57.207 ps
     - 57.378 ps
     - 57.2 ps
   * - Skew at SS (sign-off's)
     - 69.763 ps
     - 69.763 ps
     - 69.763 ps
   * - Mean core_clk arrival at SS
     - 305.676 ps
     - 305.676 ps
     - 305.676 ps
   * - Cells added, nets routed again (frozen check)
     - none
     - 11, 24
     - 11, 24
   * - Router markers, sign-off routing, sign-off DRC
     - 0, 0, 0
     - 0, 2, 1
     - 0, 0, 0

With the ring hold buffers away from the lanes' leaf, the clock-pin slew
is back at release 1.0's figure (sign-off prints 57.2 ps for trial 9 and
57.207 ps for release 1.0, on the same pin), which supports the coupling
explanation above. Setup and hold did not change from trial 5.
