Global route at 48 cores
========================

Signals route on M2 to M7 with the kit's layer adjustment of 0.25; M8 and M9 are left to
the grid. The first pass had no overflow and the layers stay far from full::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              396315        162840           41.09%             0 /  0 /  0
   M3              562022        230330           40.98%             0 /  0 /  0
   M4              436823        135581           31.04%             0 /  0 /  0
   M5              470624         82930           17.62%             0 /  0 /  0
   M6              347034         62797           18.10%             0 /  0 /  0
   M7              346756          5549            1.60%             0 /  0 /  0
   Total          2559574        680027           26.57%             0 /  0 /  0

On global-route parasitics setup at SS fell from -0.1 ps (placement estimate) to
-117.1 ps, TNS -29.5 ns, again in the pending store's free map and on the pending
macros' read address, whose wires cross the south arm. Repair on the routed estimate,
with the changed nets routed again incrementally, gave::

   [INFO RSZ-0094] Found 725 endpoints with setup violations.
      0* | ... |  -98.386 | ... |   725 | u_pending.free_map\[155\]$_SDFF_PP1_/D
   final | ... |    5.000 | ... |     0 | u_pending.free_map\[834\]$_SDFF_PP1_/D
   [INFO RSZ-0032] Inserted 83 hold buffers.
   timing: repaired ss setup -9.9 ps, TNS -320.2 ps, hold 12.5 ps
   timing: repaired ff setup 245.7 ps, TNS 0.0 ps, hold 8.0 ps
   route: antenna check found 0 violating nets

The repair reached its 5 ps margin, and legalization and the incremental route then took
15 ps back. With no overflow and setup within 10 ps, detailed routing was started from
this database. The kit's technology LEF has no antenna rules, so the antenna step is a
check only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Overflow
     - 0
     - 0
   * - Setup WNS, SS
     - -117.1 ps
     - -9.9 ps
   * - Setup TNS, SS
     - -29.5 ns
     - -0.32 ns
   * - Hold, SS and FF
     - +3.5 and +3.0 ps
     - +12.5 and +8.0 ps
   * - Standard cells
     - 51,597
     - 51,807
   * - Standard-cell area
     - 6,955.4 um2
     - 6,976.0 um2
