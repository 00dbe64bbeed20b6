Mutant draws with patience
==========================

Releases 1.0 and 1.2 stand at 25 of 30 mutants caught (26 needed), and
release 1.1 at 26. Survivor 7 of all three draws is the profile root gate's
test enable stuck at 0 (``rtl/clock_gate.sv:8``, pin SE of
``u_clock_control.u_gate_profile.u_cell``). The command sets aside a survivor
that shows only when a clock gate's test pin rises, where ``[[inserted]]``
holds that pin at 0, but notes that on a large design this analysis may not
finish. ``patience = N`` at the top level of a configuration multiplies every
tool's time-out. None of the three configurations set it.

Where the analyses stopped
--------------------------

Each survivor gets a proof that it changes no output (``proofs/proofN``,
``yosys-abc ... dprove``) and the set-aside analysis (``proofs/spreadN``,
``yosys-abc ... pdr``). The logs of the last draws without patience
(``build/signoff/full``, ``eco1_release`` and ``eco2_release``, 27 and 28
December) give the same command lines in every draw::

    prlimit --cpu=15 --core=0 yosys-abc -c 'read_blif spread7.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof7.blif; strash; miter proof.aig; ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

Both ran to their CPU limits. The analysis of survivor 7 took 15 to 16 s
of wall time and ended with pdr still adding clauses, at frame 8 after
6.5 s of pdr in release 1.0's draw and at frame 2 in release 1.2's; about
8 s went to the reductions before pdr. The proof left an empty log after
its 20 s. The analyses of survivors 5, 18, 26 and 29 ended the same way
wherever their logs show progress (pdr at frames 2 to 23). Nothing in the logs shows how long pdr would
need, so the first value was chosen to give it minutes, not seconds:
``patience = 20`` (300 s for the analysis, 400 s for the proof, if the
limits follow it), with the draw's seven survivors well within an
hour at 4 jobs.

First attempt, patience 20
--------------------------

``signoff run signoff/NAME.toml --only mutants -j 4 --out
build/signoff/NAME_p20`` for the three configurations side by side, in a
clone of 05e3ab9 with the patched copies made by ``make eco1-src
eco2-src``, from 07:27:41 UTC on 28 December::

    OPEN  mutants      1 of 2 items passed, 793 s      (band_detector, 13 min 16 s)
    PASS  mutants      2 of 2 items passed, 791 s      (band_detector_eco1, 13 min 14 s)
    OPEN  mutants      1 of 2 items passed, 805 s      (band_detector_eco2, 13 min 27 s)

The command lines were unchanged: every analysis ran under ``--cpu=15`` and
every proof under ``--cpu=20``. Survivor 7's analysis ran from 07:32:47 to
07:33:04 in release 1.0's draw and from 07:32:54 to 07:33:10 in release
1.2's, with pdr at frame 2 in both, and for 16 s with no output in release
1.1's. No survivor was set aside or proved equivalent, and no mutant was
replaced. Survivor 111 (control) was found to show outside the test pin in
release 1.2's draw (pdr reached frame 23 and asserted the miter), which
decides only that it is not set aside.

Second attempt, patience 100
----------------------------

The same three runs with ``patience = 100``, from 07:58:12 UTC::

    OPEN  mutants      1 of 2 items passed, 842 s      (band_detector, 14 min 5 s)
    PASS  mutants      2 of 2 items passed, 842 s      (band_detector_eco1, 14 min 6 s)
    OPEN  mutants      1 of 2 items passed, 883 s      (band_detector_eco2, 14 min 46 s)

Again 13 analyses ran under ``--cpu=15`` and 53 proofs under ``--cpu=20``.
Survivor 7's analysis took 15 s in each draw and stopped in pdr at frame 2.
Patience does not reach these two limits, so no value of it lets the
analysis finish, and a further attempt was not made.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Without patience
     - Patience 20
     - Patience 100
     - Survivors (all three)
   * - band_detector
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 5, 7, 18, 26, 29; control 95, 111
   * - band_detector_eco1
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 7, 18, 26, 29; control 95, 111
   * - band_detector_eco2
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 5, 7, 18, 26, 29; control 95, 111

Third attempt, the command as installed on 28 December
------------------------------------------------------

The tool's rows were tried once more with the installed command (signoff
1.6d) at 77fdb04, whose configurations keep ``patience = 20`` and whose
bench is that of 70d5eac: ``signoff run signoff/NAME.toml --only mutants -j 4
--out build/signoff/NAME_retry`` for the three configurations side by side,
from 14:35:28 UTC::

    OPEN  mutants      1 of 2 items passed, 840 s      (band_detector, 14 min 4 s)
    PASS  mutants      2 of 2 items passed, 835 s      (band_detector_eco1, 13 min 59 s)
    OPEN  mutants      1 of 2 items passed, 888 s      (band_detector_eco2, 14 min 52 s)

The analyses ran under ``--cpu=15`` again (13, 12 and 13 of them) and the
proofs under ``--cpu=20`` (53 in each draw). Survivor 7's analysis ran for
15 s in each draw (14:41:10 to 14:41:25 in release 1.0's, 14:41:26 to
14:41:41 in release 1.2's) and stopped in pdr at frame 2 where its log
shows progress. Each ``mutants.csv`` has the same mutants with the same
verdicts as the draw with patience 100; only the run named as catching
differs for some caught mutants (for example mutant 4: ``test=gaps`` then,
``test=override`` now), since the runs go side by side. The rows of
band_detector and band_detector_eco2 stay as they were.

Outcome
-------

The mutant rows of band_detector and band_detector_eco2 stay, with reasons
that now start with ``tool:``: the set-aside that the command's help gives
for survivor 7 cannot act on this design, since its analysis runs under a
fixed 15 s CPU limit. The project's own check stands in: ``make
mutant-traces`` builds survivor 7 by hand and finds the ports equal to the
design's in all twelve runs with test_mode high (runs/mutant-port-traces.rst).
Had survivor 7 been set aside, its replacement would have needed to be
caught to reach 26 of 30; no replacement was drawn, so none could be
tested.

The three configurations keep ``patience = 20``, with the reason in a
comment, and every check of ``make signoff`` runs under it. The draws ran
on the bench of 05e3ab9; the bench of 70d5eac gives the same logs in all
twelve runs of all three releases (runs/bench-period.rst), and the full
sign-offs of runs/signoff-recheck.rst ran the draws again on it.

Not run: a clean ``make signoff``, since no verdict changed.
