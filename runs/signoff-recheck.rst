Sign-off of the three releases with patience and the changed bench
===================================================================

The full sign-off of each configuration ran again on its final database,
with ``patience = 20`` and the bench that takes the core period from
+period_ns (runs/bench-period.rst), in the project's folder::

    signoff run signoff/band_detector.toml -j 8 --record --out build/signoff/full
    signoff run signoff/band_detector_eco1.toml -j 6 --record --out build/signoff/eco1
    signoff run signoff/band_detector_eco2.toml -j 8 --record --out build/signoff/eco2

Release 1.0's run started at 1a55a4d and the others at 08fe3b2, which
differs from it only in the reasons of ``signoff/pending``. The runs
overlapped each other and, at first, the power runs of releases 1.1 and 1.2,
on 28 December. The databases are those of the releases, checked by sha256
before and after:

.. list-table::
   :header-rows: 1

   * - Release
     - Database
     - Time (UTC)
     - Verdict
   * - 1.0
     - f94662833c26
     - 08:32:29 to 09:06:40 (34 min 11 s)
     - SIGNOFF OPEN, 27 passed, open: mutants
   * - 1.1
     - bc9ff1c6a66c
     - 08:56:16 to 09:40:18 (44 min 2 s)
     - SIGNOFF PASS, 29 passed
   * - 1.2
     - 13f8876925b1
     - 09:06:44 to 09:40:34 (33 min 50 s)
     - SIGNOFF OPEN, 28 passed, open: mutants

The slowest checks, with their times from each run's start::

    band_detector       OPEN  mutants   1 of 2 items passed, 2041 s
                        PASS  drc       3 of 3 items passed, 1645 s
                        PASS  gatesim  24 of 24 items passed, 1512 s
    band_detector_eco1  PASS  mutants   2 of 2 items passed, 2628 s
                        PASS  drc       3 of 3 items passed, 2234 s
                        PASS  gatesim  24 of 24 items passed, 1934 s
    band_detector_eco2  OPEN  mutants   1 of 2 items passed, 2018 s
                        PASS  drc       3 of 3 items passed, 1674 s
                        PASS  gatesim  24 of 24 items passed, 1312 s

Compared with the sign-offs of part 3 of the clean run eco2-clean (d62b46d,
same databases, no patience, the old bench):

- Every check has the same status, except lock, which passes here and had
  nothing to compare in the clean clone; hence one more check passed in
  each configuration.
- Every figure of report.json is the same, except rtl_simulation_s, the
  bench's own time (33.0, 28.6 and 30.1 s before, 34.0, 35.6 and 35.7 s
  here, with the runs sharing the machine).
- The bench, gate-level and coverage checks give the same items (coverage
  100% of lines and branches in each). Every mutant has the same verdict in
  all three draws (25, 26 and 25 of 30; 18 of 20 in control); the run that
  first caught a mutant differs for a few, since the runs end in parallel.
- ``--record`` wrote runs/signoff.csv with the same values as before, so
  the file is unchanged.

No open row closed, so ``signoff run --release`` was not run again: release
1.1 passed it at 6b96a09 (runs/eco1-release-check.rst) and release 1.2
failed it on the mutant draw alone (runs/eco2-release-check.rst). No
verdict changed, so no clean run was made.
