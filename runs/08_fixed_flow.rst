Clean rebuild with the sign-off fixes
=====================================

This run is ``make flow-signoff`` from an empty build folder, on the committed RTL with
``NUM_CORES`` at its RTL default of 48. It carries the fixes of record "First sign-off of
a routed database": taps before the grid, buffers on the scan ports, hold repair in the
shift mode, hold buffers kept out of wire, slew and setup repair, 40 ps of setup margin at
global route and 20 ps in the ECO.

The grid no longer touches a macro. Counted on the grid stage's database, no M1, M2 or M3
supply shape lies inside a macro, against 3,326 shapes in the database that failed::

   rail shapes inside macros: 0

Keeping the hold buffers out of ``repair_design`` changed placement most. The slow
``HB1xp67`` wire and slew buffers are gone, so the setup miss before repair fell from
-481.0 to -307.6 ps for 0.6% more area::

   (before)  0* | ... | -481.012 | ... |   1384 | u_pending.free_map\[540\]$_SDFF_PP1_/D
   (after)   0* | ... | -307.617 | ... |   1555 | reserve_ok$_SDFF_PP0_/D
             final | ... |   11.993 | ... |      0 | u_pending.free_map\[578\]$_SDFF_PP1_/D

Faster repair buffers also mean less hold delay for free, so the clock tree stage needed
more hold buffers (4,030 against 2,835), and the shift-mode stage 123 more::

   timing: tree ss setup -235.4 ps, TNS -1612.2 ps, hold -30.1 ps
   timing: repaired ss setup 10.0 ps, TNS 0.0 ps, hold 8.1 ps
   timing: repaired ff setup 247.8 ps, TNS 0.0 ps, hold 4.5 ps
   timing: shift ss setup 1024.1 ps, TNS 0.0 ps, hold -194.4 ps
   timing: shift_repaired ss setup 1021.3 ps, TNS 0.0 ps, hold 8.7 ps

Global route had no overflow (27.15% of the resources used), and the repair with 40 ps of
margin left 29.7 ps of setup on the global-route estimate, against -9.9 ps in the run of
record "Global route at 48 cores"::

   timing: routed_estimate ss setup -89.9 ps, TNS -68269.6 ps, hold 0.4 ps
   [INFO RSZ-0051] Resized 286 instances: 71 up, 0 up match, 0 down, 215 VT
   timing: repaired ss setup 29.7 ps, TNS 0.0 ps, hold 10.7 ps
   timing: repaired ff setup 265.5 ps, TNS 0.0 ps, hold 9.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - This run
   * - Placed cells (no taps)
     - 45,519
     - 45,759
   * - Setup before placement repair
     - -481.0 ps
     - -307.6 ps
   * - Hold buffers, clock tree and shift stages
     - 2,835
     - 4,153
   * - Cells after global route
     - 51,807
     - 52,525
   * - Setup at SS on the global-route estimate, repaired
     - -9.9 ps
     - +29.7 ps
   * - Overflow
     - 0
     - 0

The floorplan then changed under this run (hold-buffer channels moved so that each holds
an M5 strap pair), and ``make ci-flow`` on the new floorplan passed with the same scripts:
placed worst setup -35.2 ps and hold +28.9 ps in the functional mode, shift mode clean,
own checks and their bad inputs as expected, early sign-off PARTIAL with lock, placement,
exceptions, constrained and sdc passed. The later stages of this run still carry the
earlier floorplan.

The placed database passes the cell-list audit (16 clock nets traced), the SLVT share
(327 of 45,759 cells, 0.7%) and the floorplan and scan check (utilization 55.1%). The
detailed route, the ECO, GDS and the full sign-off of this run had not finished when this
record was written; the sign-off's report is written to build/signoff_full.
