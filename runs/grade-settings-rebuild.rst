Releases rebuilt after the period became a setting
==================================================

Making the core period a setting changed the text of the constraints
(``core_period`` from ``CORE_PERIOD_PS``, 1,000 ps by default, in the clock,
the crossings' bound and the scan ports' half period), the synthesis
settings (the ABC period) and the stage scripts (hooks and the repair Vt,
empty and RVT by default), so every stage of releases 1.0 to 1.2 had new
inputs. Before the rebuild, release 1.0's final database was read with the
old and the new ``func.sdc`` and both were written out with ``write_sdc``:
the two files are identical, and with ``CORE_PERIOD_PS=909`` only the clock
period and the scan and test ports' 500 ps change (to 909 and 454.5 ps).

The rebuild ran as ``make views eco1-final eco1-views eco2-final
eco2-views`` in the project folder from b2fa404, from 15:59 on 28
December. The placement hook of fd8e394 was committed 51 s later, before
the placement stage began, and the placement stamp hashes the committed
files. The back end ran on 6 threads beside the grade's build on 8.
Every stage from synthesis on reported changed inputs and ran again.

.. list-table::
   :header-rows: 1

   * - Release
     - Final database
     - Released as
     - Written
   * - 1.0
     - f94662833c26
     - f94662833c26
     - 20:15
   * - 1.1
     - bc9ff1c6a66c
     - bc9ff1c6a66c
     - 20:31
   * - 1.2
     - 13f8876925b1
     - 13f8876925b1
     - 20:53

All three releases came out byte for byte as released, 4 h 54 min after the
start. The clean run from an empty folder, which also checks them, is still
to be made.

Two faults were found on the way. A make in the project's root exports
``BUILD_DIR``, and the grade's first synthesis, started from the root in
the copy's folder, took it and began in release 1.0's folder; it was stopped
within a minute, before it wrote a netlist, and release 1.0's synthesis stamp
was written again with release 1.0's inputs. The grade's targets now name
their build folder and picture on the command line. The constraints' new
``core_period`` variable, set by ``read_sdc`` in the caller's scope,
overwrote the power script's configured period of the same name, so every
power run would have failed its period check; the script's variable was
renamed (da2b35b).
