Release 1.2: the release run
============================

This run is ``make signoff`` in a fresh clone of commit f4abf09, beside the locked limits,
with ``build/`` empty and not a link, on 8 threads (``FLOW_THREADS`` = 8), on a machine of
15 cores. It started at 22:08:13 UTC on 2026-12-23 and ended at 00:10:17 on 2026-12-24,
7,324 s (2 h 2 min), with exit status 0. Nothing in the clone changed between its start and
its verdict (``git status`` empty before and after). Commit f4abf09 holds the stamp fix of
bc4d4c2 and changes only the README after it, so this is the run that record 19 asked for.
It makes release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Part
     - Wall time
     - Result
   * - Release 1.1 from the empty build to GDS (``make gds``)
     - 4,345 s (22:08:13 to 23:20:38)
     - done, every stage passed
   * - ``make signoff-base``: release 1.1's hand-off, sign-off and own scripts
     - 1,266 s (to 23:41:44)
     - exit 0, everything passed
   * - ``make signoff-spill-off``: the change on that database, its hand-off, sign-off
       and own scripts
     - 2,979 s (to 00:10:17)
     - exit 0, everything passed

The machine was of the same kind as that of record 19 but ran every stage in about half
the time (detailed route 1,573 s against 2,901 s, ECO round 1 654 s against 1,560 s), so
the run took 2 h 2 min rather than the 4 h 15 min planned. The results are the same, as
the comparison below shows.

::

   SIGNOFF PASS baltoro_phs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baltoro_phs_spill_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mutants: PASS, the clean copy passes and all 10 mutants are caught
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:02:03
   Exit status: 0

Both halves wrote their hand-off views: release 1.1's in ``build/handoff`` (stages
``7_handoff_ss`` to ``7_handoff_abstract``, which the race stopped in record 19) and the
change's in ``build/eco/spill_off/handoff``, with the spare list marked 41 used and 643
free. The release 1.1 sign-off ran from 23:23 to 23:36 and the change's from 23:49 to
00:02, so this time the two sign-off runs did not overlap. The release 1.1 sign-off (8
threads) ran beside the change's held-net route (4 threads). Whether the two sign-off runs
overlap depends on the machine's speed, and in record 19 they did.

The run against records 18 and 19
---------------------------------

Both final DEFs equal those of record 18's development build and of record 19 byte for
byte. The run's own log also prints the SHA-256 of release 1.1's final DEF that the change
starts from, and it is record 17's. Record 19's clone is not on this machine, so the GDS
files, route wiring and net lists were compared through the figures of the logs and not
file against file.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Records 18 and 19
     - This run
   * - Final DEF of release 1.1, MD5
     - ``bef4c662...``
     - ``bef4c662cf21fe8a9777cf40b6d559f0``
   * - Final DEF of the change, MD5
     - ``e6fa5361...``
     - ``e6fa536131af3ce4cfd827c0ede1cbdd``
   * - Start DEF of the change, SHA-256
     - ``9ad47ead...`` (record 17)
     - ``9ad47ead...``
   * - Sign-off, ``baltoro_phs``
     - SIGNOFF PASS, 29 passed, record 18 of 18 (record 19)
     - SIGNOFF PASS, 29 passed, record 18 of 18 against release 1.1's rows
   * - Sign-off, ``baltoro_phs_spill_off``
     - SIGNOFF PASS, 30 passed, record 19 of 19
     - SIGNOFF PASS, 30 passed, record 19 of 19 against record 18's rows; frozen 17 of
       17, routing 6 of 6, DRC 3 of 3
   * - Setup at SS, both modes and both databases
     - +20.7 ps
     - +20.7 ps
   * - Hold, every mode and corner, both databases
     - +10.0 ps
     - +10.0 ps, at FF on both (sign-off); at SS +10.8 ps on release 1.1 and +12.8 ps on
       the change
   * - Gate slack at the sixteen D pins, worst of SS and FF
     - 206.3 to 397.9 ps setup, 83.0 to 148.5 ps hold
     - the same, each of the sixteen lines equal
   * - Nets routed again and routing rounds
     - 76 (73 changed, 3 released), rounds of 4, 1 and 0 shorts
     - the same; the same three neighbours ``_17994_``, ``_00560_``, ``_17759_``
   * - Other nets after the splice
     - 50,910 of 50,910 unchanged, 516,068 segments, 622,356 vias
     - the same
   * - Shapes above M4 differing from release 1.1
     - 0 of 86,468
     - 0 of 86,468
   * - Corner stage
     - 40 markers (24 at one tiling only), 38 patches on 24 nets, then 0
     - the same
   * - Spares used
     - 41 of 684, in g25, g26 and g29 to g36
     - the same
   * - Wire length (sign-off)
     - 440,715 um and 441,832 um
     - 440,715 um and 441,832 um
   * - Static IR drop, VDD and VSS
     - 1.88% and 1.64%
     - 1.88% and 1.64% on both databases
   * - Cell area, placed cells
     - 6,956.7 um2, 50,320
     - 6,956.7 um2, 50,320
   * - Power of the workload (estimate)
     - 114.8 mW
     - 114.8 mW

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
     - pass, 8 chains
     - pass
   * - Spare check
     - pass, largest distance 57.2 um
     - pass with the used list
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
     - written
     - written

Report excerpts are in runs/20_reports.txt. The two pictures below were drawn by this run:
the routed layout of release 1.1 from ``build/flow/6_final.odb`` and the changed area from
``build/eco/spill_off/flow/6_final.odb``, both at f4abf09. The second differs from record
19's picture only in the commit in its title.

.. figure:: pictures/20_routed.png

   Release 1.1's routed layout by unit, drawn from ``build/flow/6_final.odb`` of the run at
   commit f4abf09.

.. figure:: pictures/20_changed_area.png

   The release 1.2 change drawn from ``build/eco/spill_off/flow/6_final.odb`` of the run at
   commit f4abf09.

What failed or went unchecked
-----------------------------

- Nothing failed.
- The GDS files, route wiring, changed and released net lists and used-spare list were not
  compared file against file with record 19's, whose clone is not on this machine. They
  agree in every figure that the logs print, and the DEFs agree byte for byte.
- The stamp fix of bc4d4c2 ran in a whole ``make signoff`` for the first time here. No
  stamp error appears in either half's log.
- The DRC deck ran on 54 of the die's 266 windows, as in every run.
- The weaknesses listed in the README stay: the scratch router judges no spacing against
  held special wiring, the corner stage leaves markers seen at one tiling only to
  sign-off, and the two halves can ask for 16 threads of 15 cores.
