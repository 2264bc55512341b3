Release 1.2: the first release run, stopped by a stamp race
===========================================================

This run is ``make signoff`` in a fresh clone of commit b03accc, beside the locked limits,
with ``build/`` empty and on 8 threads (``FLOW_THREADS`` = 8), on a machine of 15 cores. It
started at 16:50 UTC on 2026-12-23, and nothing in the clone changed between its start and
its verdict. It exited with status 2 after 15,061 s (4 h 11 min), so it does not make
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Wall time
     - Result
   * - Release 1.1 from the empty build to GDS (``make gds``)
     - 8,783 s
     - done, every stage passed
   * - ``make signoff-base``: release 1.1's hand-off, sign-off and own scripts
     - 2,573 s
     - exit 1: ``make handoff`` failed, everything else passed
   * - ``make signoff-spill-off``: the change on that database, its hand-off, sign-off
       and own scripts
     - 6,278 s
     - exit 0, everything passed

The two halves ran side by side from 19:16:25, and each runs ``signoff run`` on 8 threads,
so the two together asked for 16 threads of the 15 cores while both sign-off runs
overlapped.

::

   make[2]: Entering directory '/work/release12'
   mv: cannot stat 'build/flow/stamp/rtl/phs_clock_gate.sv.sha256.new': No such file or directory
   make[2]: *** [flow/flow.mk:34: build/flow/stamp/rtl/phs_clock_gate.sv.sha256] Error 1
   ...
   SIGNOFF PASS baltoro_phs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baltoro_phs_spill_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make: *** [Makefile:47: signoff] Error 1

Cause and fix
-------------

Every stage of the flow depends on content stamps, one per input file. The stamp rule runs
in every make process that reads the stamp: it hashes the file into ``STAMP.new``, removes
that file if it equals the stamp, and moves it over the stamp otherwise. The two halves
start two make processes at the same moment, and both read the stamps of the RTL files
through the synthesis stage. One process removed ``phs_clock_gate.sv.sha256.new`` after
its comparison, while the other had written the same file and then found it gone at its
``mv``. That stopped ``make handoff`` at the start of the release 1.1 half, so the
release 1.1 hand-off views (timing models, SDC, LEF, netlists, GDS copy, pin order, spare
list) were not written. The change's half read the same stamps and got through.

The race is easy to hit. Two makes of that one stamp started together, 200 times in a
scratch clone, failed 31 times with the rule as it was. Each make process now hashes into
a file named with its shell's process ID and moves it into place only when the hash
differs (commit bc4d4c2, ``flow/flow.mk``). Then 300 pairs of makes of that stamp and a
settings stamp together failed 0 times. A changed file still rewrites its stamp, and
an unchanged one leaves the stamp and its date alone. The stamps of the settings and of
the synthesis parameters have the same rule and got the same change. No stage's inputs
or outputs change, so the flow's results stay as they are.

After the verdict, ``make handoff`` alone in the same clone wrote the release 1.1 hand-off
views in 310 s and exited 0.

The run against record 18
-------------------------

Both databases of this run equal those of the development build of record 18. The DEF of
release 1.1's final database and the DEF of the change's final database are the same byte
for byte (``bef4c662...`` and ``e6fa5361...``, MD5). The GDS files have the same length
and differ only in the dates of the library header and of the 164 cell headers. The
change's route wiring, changed nets, released nets and used spares are the same files.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (record 16)
     - Change, record 18 (development build)
     - This run
   * - Sign-off, ``baltoro_phs``
     - SIGNOFF PASS, 29 passed, record 18 of 18
     -
     - SIGNOFF PASS, 29 passed, record 18 of 18
   * - Sign-off, ``baltoro_phs_spill_off``
     -
     - SIGNOFF PASS, 30 passed, record 19 of 19 (``make signoff-spill-off``)
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - Setup at SS, both modes
     - +20.7 ps
     - +20.7 ps
     - +20.7 ps (both databases)
   * - Hold, every mode and corner
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps (both databases)
   * - Gate slack at the sixteen D pins, SS and FF
     -
     - 206.3 to 397.9 ps setup
     - 206.3 to 397.9 ps setup, 83.0 to 148.5 ps hold
   * - Nets routed again
     -
     - 76 (73 changed, 3 released), 1,408 um
     - 76 (73 changed, 3 released: rounds of 4, 1 and 0 shorts)
   * - Wire length (sign-off)
     - 440,715 um
     - 441,832 um
     - 440,715 um and 441,832 um
   * - Corner stage
     -
     - 40 markers, 24 at one tiling only; 38 patches on 24 nets; 0 markers
     - the same
   * - Spares used
     -
     - 41 of 684, in g25, g26 and g29 to g36
     - the same
   * - Layers changed
     -
     - M1 pin stubs, M2 to M4, V1 to V3
     - the same; 0 shapes above M4 differ from release 1.1
   * - Cell area, placed cells
     - 6,956.7 um2, 50,320
     - 6,956.7 um2, 50,320
     - 6,956.7 um2, 50,320
   * - Power of the workload (estimate)
     - 114.8 mW
     - 114.8 mW
     - 114.8 mW

Each record check compared its configuration with its own rows in runs/signoff.csv:
``baltoro_phs`` with release 1.1's rows, ``baltoro_phs_spill_off`` with record 18's.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Script
     - Release 1.1 database
     - Change's database
   * - Cell-list audit
     - pass, twelve netlists
     - pass, three netlists
   * - SLVT share
     - 623 of 50,320 cells, 1.2%
     - 623 of 50,320 cells, 1.2%
   * - Floorplan and scan rules
     - pass (59.8% of the L core, 8 chains)
     - pass
   * - Spare check
     - pass, largest distance 57.2 um
     - pass with the used list, largest distance to a free spare 57.2 um
   * - Bad inputs of the own checks
     - each rejected
     - (run in the release 1.1 half)
   * - Final timing, func and shift
     - SS +20.7 ps setup, FF +10.0 ps hold
     - the same, and the gate slack above
   * - Four-state simulation
     - 6 of 6
     - 6 of 6
   * - Scan shift, eight chains
     - 8 of 8
     - 8 of 8
   * - Mutants of the changed lines
     -
     - 10 of 10 caught
   * - Hand-off views
     - failed in the run (the race above); written alone afterwards
     - written
   * - Start DEF checksum
     -
     - ``9ad47ead...``, record 17's

The picture of the changed area below was drawn by this run from its change database,
``build/eco/spill_off/flow/6_final.odb`` at b03accc. That database equals record 18's, so
the picture is that of record 18.

.. figure:: pictures/19_changed_area.png

   The release 1.2 change drawn from ``build/eco/spill_off/flow/6_final.odb`` of the run at
   commit b03accc.

What failed or went unchecked
-----------------------------

- ``make signoff`` failed (exit status 2) on the stamp race, so release 1.2 is not
  released. The run has to be made again at commit bc4d4c2 or later, from the start of a
  session.
- The fix was tried on one stamp and one settings stamp in pairs of two makes, not in a
  second ``make signoff``. Other files that both halves write are appended to
  (``stage_times.txt``) or have names of their own.
- The two halves' sign-off runs together ask for 16 threads on 15 cores. The results are
  the same as in record 18, which ran them one at a time.
