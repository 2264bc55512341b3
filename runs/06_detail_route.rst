Detailed route and routed timing at 48 cores
============================================

Detailed routing started from the global route of record "Global route at 48 cores"
(no overflow, -9.9 ps at SS on the global-route estimate) and ran 40 minutes on four
threads. The router cleared its markers in five passes::

   [INFO DRT-0199]   Number of violations = 25636.    (pass 0)
   [INFO DRT-0199]   Number of violations = 5098.
   [INFO DRT-0199]   Number of violations = 4000.
   [INFO DRT-0199]   Number of violations = 165.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 405943 um.
   Total number of vias = 618604.

Most first-pass markers were M2 and M3 shorts and spacing in the dense logic west of the
pending row, and none was left.

Timed on parasitics extracted from the routed database, setup at SS was 47 ps worse than
the global route's estimate had said::

   timing: routed ss setup -56.5 ps, TNS -14217.6 ps, hold 12.7 ps
   timing: routed ff setup 248.2 ps, TNS 0.0 ps, hold 6.0 ps
   [INFO RSZ-0094] Found 713 endpoints with setup violations.
      0* | ... |  -56.545 | ... |   713 | u_pending.free_map\[149\]$_SDFF_PP1_/D
   final | ... |    0.248 | ... |     0 | u_pending.free_map\[609\]$_SDFF_PP1_/D

The ECO stage on the routed database repaired it with 71 resized cells and 10 pin swaps
and routed the changed nets again. Because the gap is now measured, the next run's
global-route repair keeps 40 ps of setup margin in place of 5, so that the ECO has
less to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (estimate)
     - Detailed route (extracted)
     - After the ECO
   * - Setup WNS, SS
     - -9.9 ps
     - -56.5 ps
     - +0.2 ps (repair's figure)
   * - Setup TNS, SS
     - -0.32 ns
     - -14.2 ns
     - 0
   * - Hold, SS and FF
     - +12.5 and +8.0 ps
     - +12.7 and +6.0 ps
     -
   * - Router markers
     -
     - 0
     -

This database was built from the RTL as it stood before the ``NUM_CORES`` default and
the last pipeline edits were committed, so it was taken through fill, GDS and a
sign-off of the timing, layout and deck checks only, to find the physical faults early.
