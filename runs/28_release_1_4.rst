Release 1.4: the clean sign-off run at 45c310f
===============================================

This run is ``make signoff`` in a fresh clone of 45c310f under /work, beside the locked
limits, with ``build/`` empty and not a link, on 8 threads (``FLOW_THREADS`` = 8). It
started at 07:24:18 UTC on 2026-12-25, with a CI run of the same commit beside it for its
first 9 minutes, and ended at 08:55:46 (5,488 s) with exit status 0. Commit 45c310f
carries the RTL of 1ebd367, the routing mends of 0f05d25 and the sign-off rows that
record 27's development build wrote. Nothing in the clone was edited between the start
of the run and its verdict.

::

   route: 0 violations after detailed routing
   eco: 26 nets with a wire end on a pin strap at a gcell line routed again
   eco: setup 10.0 ps, hold -1.2 ps, slew 2 pins over and -19.3% worst margin before the repair; 337 nets routed again
   eco: 4 nets with a wire end on a pin strap at a gcell line routed again
   eco: setup 19.8 ps, hold 10.1 ps, slew 4 pins over and -10.0% worst margin before the repair; 9 nets routed again
   eco: 1 nets with a wire end on a pin strap at a gcell line routed again
   eco: setup 953.7 ps, hold 2.1 ps, slew 0 pins over and 4.1% worst margin before the repair; 6 nets routed again
   timing: final ss setup 20.1 ps, TNS 0.0 ps, hold 25.1 ps
   timing: final ff setup 183.3 ps, TNS 0.0 ps, hold 10.1 ps
   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS baltoro_phs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No ECO round met DRT-1231 (510, 520 and 470 s), and every round's router ended with no
violation. Every own script passed: the cell-list audit of all thirteen netlists, SLVT
1.0% (505 of 48,183 cells), the floorplan and scan rules, the spare check (36 groups, 684
cells, largest distance 57.1 um against 58.0), every bad input, the final timing of both
modes, the pictures, the four-state simulation (6 of 6), scan shift (8 of 8 chains), the
spill-enable mutants (10 of 10) and the macro clock-gate simulation. runs/28_reports.txt
has the stage times and these lines from the run's log.

The run is not byte for byte record 27's: the tree stage's netlist already differs in
the inputs of a few hold buffers (978 lines of 4_1_cts.v), and the two layouts part from
there. The record check passed on every figure against record 27's rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.4 (this run)
     - Release 1.3 (record 23)
   * - Setup at SS, hold at FF
     - met
     - +20.1 ps, +10.1 ps
     - +20.2 ps, +10.5 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 23.0 ps
     - 51.3 ps
   * - Port registers against the mean clock arrival, SS
     - within 60 ps
     - 15.3 ps
     - 18.5 ps
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 1.45%, 1.36%
     - 1.45%, 1.36%
   * - Placed cells, spares
     - about 48,000
     - 48,183, 684
     - 47,887, 684
   * - Cell area, wire length
     -
     - 6,699.7 um2, 387,424 um
     - 6,681.2 um2, 402,098 um
   * - Workload power (estimate)
     -
     - 68.5 mW
     - 68.7 mW
   * - Dispatch rate, long message, latency
     - 400 Gb/s, 400 Gb/s, 8 cycles
     - 424.1 Gb/s, 454.9 Gb/s, 7 cycles
     - 424.1 Gb/s, 454.9 Gb/s, 7 cycles

After the verdict, ``make hold-report`` on the run's database counted 1,729 hold buffers,
502 of them on scan links (2,977 in release 1.1).

What was not run
----------------

``make power-breakdown`` was not run. The DRC deck ran on 54 of the die's 266 windows.
The RTL comparison rests one register's next state (``u_release.closing[62]``) on 20,000
random cycles.

.. image:: pictures/28_routed.png
