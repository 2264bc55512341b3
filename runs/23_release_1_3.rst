Release 1.3: the release run
============================

This run is ``make signoff`` in a fresh clone of commit 9023216, beside the locked limits,
with ``build/`` empty and not a link, on 8 threads (``FLOW_THREADS`` = 8), on the machine of
record 22 (15 cores) with nothing else running. It started at 06:06:36 UTC on 2026-12-24
and ended at 07:51:06, 6,270 s (1 h 45 min), with exit status 0. Nothing in the clone
changed between its start and its verdict (``git status`` empty after it). Commit 9023216
differs from e6a00a4, whose scripts made record 22's database, only in the documents and in
``make signoff`` also running the macro clock-gate simulation. This run makes release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Part
     - Wall time
     - Result
   * - The flow from the empty build to GDS (``make gds``)
     - 4,976 s (06:06:36 to 07:29:32)
     - done, every stage passed
   * - Hand-off views (``make handoff``)
     - 135 s (to 07:31:47)
     - all 17 views and the two reports written in ``build/handoff``
   * - ``signoff run signoff/baltoro_phs.toml``
     - 748 s (to 07:44:20)
     - SIGNOFF PASS, 29 passed, record check 18 of 18
   * - Own checks, final timing, pictures, four-state and scan shift simulations,
       spill-enable mutants, macro clock-gate simulation
     - 406 s (to 07:51:06)
     - every one passed

::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=41586 ... cell_area_um2=6681.2 wire_length_um=4.021e+05
     power_mw=68.668 period_ns=1.2 setup_slack_ns=0.020249 hold_slack_ns=0.010542 ...
   SIGNOFF PASS baltoro_phs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   every own check failed on its bad input
   xcheck: 6 passed, 0 failed
   scan: 8 passed, 0 failed
   mutants: PASS, the clean copy passes and all 10 mutants are caught
   gating: PASS
   exit 0

The record check compared the 16 figures with the rows that record 22 wrote to
runs/signoff.csv, and every figure equals its row (its two other items found no figure
missing on either side). No row was written by this run. signoff/pending is empty.

The run against record 22
-------------------------

Record 22's development build is still on the machine, so the outputs were compared file
against file with ``cmp``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - Against record 22's
   * - Netlists of every stage, synthesis to ``6_final.v``; ``scan_chains.txt``,
       ``scan_chains_cts.txt``, ``spares.txt``
     - byte-equal
   * - ``6_final.def``
     - byte-equal
   * - ``6_final.gds``
     - same size; 1,254 bytes differ, all in the dates of the library and cell header
       records (no other record differs)
   * - Hand-off DEF, netlists, LEF, Liberty at SS, TT and FF, pin order, scan chains,
       spare list
     - byte-equal
   * - Hand-off SDC and SPEF
     - equal but for the date line
   * - Databases (``.odb``), from ``3_3_place.odb`` on
     - same size; 238 to 264 bytes differ in each, in an internal table, while every
       netlist written from them and the final DEF are equal
   * - Sign-off figures
     - all 16 equal (record check)

The run is therefore a rebuild of record 22's design, and every figure of record 22 stands
for release 1.3. Which table inside the database differs, and why, was not traced. The
databases up to ``3_2_scan_stitch.odb`` are byte-equal, and the first that differs is
``3_3_place.odb``, whose netlist is equal.

The recovery stage's func session closed with the same summary as in record 22 (``ss setup
-713.3 ps, TNS -32592.9 ps``), and the next stage read ``-56.0 ps, TNS -137.3 ps`` on the
written database, as before. The summary is repeatable at 8 threads and still unexplained.

Figures
-------

The figures are those of record 22, which the comparison above shows to be the same
database. ``make power-breakdown`` and ``make hold-report`` are not part of ``make
signoff`` and were run in the clone after the verdict, with nothing changed in it.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Limit or aim
     - Release 1.3 (this run)
   * - Setup at SS, both modes
     - met
     - +20.2 ps, ``u_clk_reset.retime_second`` to a core-load register
   * - Hold at SS, TT and FF, both modes
     - met
     - +10.5 ps at FF, a scan link into ``u_release.buffer_count[2]``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 51.3 ps at ``replay[67]``
   * - Port registers against the mean clock arrival, func
     - within 60 ps
     - 18.5 ps at SS, 14.0 ps at TT, 13.1 ps at FF
   * - Static IR drop
     - at most 3% per rail
     - 1.45% VDD, 1.36% VSS (estimate)
   * - Workload power
     - at least 5% below 114.8 mW
     - 68.668 mW, -40.2% (estimate); 68.653 mW by ``make power-breakdown``
   * - Hold buffers on scan links
     - at least three quarters fewer than 2,977
     - 470, -84%; 1,581 hold buffers in all
   * - Placed cells, SLVT
     - about 48,000; at most 28%
     - 47,887 with 684 spares; 447 SLVT cells, 0.9%
   * - Spares
     - 36 groups, within 58 um
     - 36 groups, 684 cells, largest distance 56.5 um; 72 spare flops in ``clk`` chains
   * - Final netlist against the RTL
     - proved
     - 29,444 of 29,445 points proved, one (``u_release.closing[62]``) on 20,000 random
       cycles
   * - Wire length, cell area
     -
     - 402,098 um, 6,681.2 um2

What was not run
----------------

The DRC deck ran on 54 of the die's 266 windows, as sign-off draws them. No power was
measured with glitches, and every macro figure rests on typical-only Liberty views.
``make model`` is not part of ``make signoff`` and was not run. The mutant draw of sign-off
left the same survivor as in record 22 (pending bank 5's read gate held open, which
changes only power). ``make signoff`` runs the macro clock-gate simulation on the RTL only;
its bad cases, which include a read gate held open, run in CI.

.. image:: pictures/23_routed.png

.. image:: pictures/23_congestion_global_route.png
