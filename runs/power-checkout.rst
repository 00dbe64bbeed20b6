Power report in a copy outside the checkout
===========================================

In the project's folder ``build/`` is a link to a folder outside the
checkout, so release 1.1's patched copy in ``build/eco1/src`` lies outside
any git checkout. ``make eco1-scripts`` passed targets, scan-shift and
xcheck there, and the power run then stopped after extraction, when
``power.tcl`` asked git for the commit that the report names::

    Error: power.tcl, 528 fatal: not a git repository (or any of the parent directories): .git

In a clone whose build folder lies inside the checkout the same call
answered from the copy. The commit was the project's, but the status of
rtl, tb and design.json was read under ``build/eco1/src``, which git
ignores, so a change there was never reported.

Fix
---

The project's make now gives the copy's make the commit and the change flag
on its command line. ``POWER_CHECKOUT`` in ``scripts/power/power.mk``
expands to ``POWER_COMMIT=<short hash> POWER_CHANGED=yes|no``, read with git
in the project's root, and ``eco1-scripts`` passes it. ``power.tcl`` reads
both before its analysis and asks git itself only when ``POWER_COMMIT`` is
not set, as in release 1.0's ``make power`` in the project's root. It stops
when the commit is empty or not a hash, or when the flag is not yes or no.
A value that git can't give in the project's root is left empty, so the run
stops rather than print a blank commit. The report's text is unchanged.

``make power-commit-fails POWER_DB=build/flow/final/band_detector.odb``
repeats the bad inputs: an empty ``POWER_COMMIT``, no ``POWER_CHANGED``, and
neither value with ``GIT_DIR`` pointing at no repository. Each run stopped
within a second and wrote no report::

    POWER FAIL no commit: POWER_COMMIT is set but empty
    POWER FAIL POWER_CHANGED is '', not yes or no
    POWER FAIL no commit: POWER_COMMIT is not set and git gives none in /work/main

The copy's own script, started by hand in ``build/eco1/src`` without either
value, stopped in the same way::

    POWER FAIL no commit: POWER_COMMIT is not set and git gives none in /var/cache/castine-sbd/build/eco1/src

Runs
----

Both runs were made in the project's folder, with ``build/`` linked outside
the checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make eco1-scripts``
     - 31 min
     - every step passed: targets (5 of 5, insertion 339.6 ps and skew
       72.4 ps at SS), scan-shift (16 chains, 7,863 flops), xcheck (netlist
       and RTL), power, eco1-moved (11 cells added, 13 nets routed again, no
       clock net), eco1-ring-hold (+18.7 and +32.5 ps) and
       eco1-liberty-compare (worst -2.27 ps at SS, -1.00 ps at FF)
   * - ``make power POWER_DB=build/flow/final/band_detector.odb``
     - 13 min
     - PASS

The change to ``scripts/power`` made ``make eco1-src`` copy the sources
again. The copy's synthesis stamp kept its hash, so synthesis did not run,
and no stage or view of either release was rebuilt. The stamps of both
releases were checked against their inputs before the run.

.. list-table::
   :header-rows: 1

   * - sha256
     - Before
     - After
   * - Release 1.0, final database
     - f94662833c26
     - f94662833c26
   * - Release 1.1, final database
     - bc9ff1c6a66c
     - bc9ff1c6a66c
   * - Release 1.1, synthesized netlist of the copy
     - 5cfd83473f43
     - 5cfd83473f43

Figures
-------

The earlier figures are those of run eco1-clean2 (checkout 6b96a09), whose
release 1.1 results also gave ``doc/power.rst``. Release 1.0's earlier run
at e540ea8 has the same figures. The new reports name checkout ce2e831
(release 1.0) and c99e536 (release 1.1), HEAD at each run, without the
change flag, because rtl, tb and design.json had no uncommitted changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 before
     - Release 1.0 after
     - Release 1.1 before
     - Release 1.1 after
   * - Idle (µW)
     - 221.3
     - 221.3
     - 221.3
     - 221.3
   * - Partial load (µW)
     - 849.5
     - 849.5
     - 849.5
     - 849.5
   * - Full load (µW)
     - 1,570.5
     - 1,570.5
     - 1,570.5
     - 1,570.5
   * - Idle ratio
     - 0.140938
     - 0.140938
     - 0.140937
     - 0.140937
   * - Partial-load ratio
     - 0.540938
     - 0.540938
     - 0.540939
     - 0.540939

Every one of the 589 lines of each release's results other than its source
and checkout is equal, byte for byte, to the earlier run's, so every part,
unit, window and SRAM figure is unchanged. The reports differ only in the
checkout line and in the database's path and date. ``doc/power.rst``,
written again from release 1.1's new results and eco1-clean2's sign-off
report into a scratch file, differs from the committed one only in the
checkout that it names.

Not checked
-----------

Release 1.2's ``eco2-scripts`` passes ``POWER_CHECKOUT`` in the same way;
its run is recorded with release 1.2's clean run. The change flag covered
rtl, tb and design.json of the project, not the patches in eco/ that also
shape a copy, and both runs were made with this change to
``scripts/power`` and ``eco/eco.mk`` not yet committed.

Later (after part 3 of the clean run eco2-clean) the flag also covers
``eco/*.patch``, in ``scripts/power/power.mk`` and in ``power.tcl``'s own
git call. In a scratch clone, a blank line appended to
``eco/eco2_rtl.patch`` gave ``POWER_CHANGED=yes`` from make and one line
from the git call that power.tcl makes, and the restored file gave
``POWER_CHANGED=no``. No power run was made with this change; the records
above and doc/power.rst come from the script before it.
