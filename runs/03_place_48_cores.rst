Placement at 48 cores
=====================

``NUM_CORES`` was set to 48 (six cores per cluster) for the flow, passed to synthesis
through ``make NUM_CORES=48`` until the RTL default follows. At 64 cores synthesis gave
46,071 cells and placement 48,923, and the clock tree and hold repair still had to come,
so 64 would have ended well above the planned 48,000 placed cells.

Two placements were run at 48 cores. The first used the RTL as committed at the time, the
second the RTL with the clock gates that now load the lookup's way words and the release
engine's replay buffer. Both were repaired to positive slack by the same placement
script.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 cores
     - 48 cores
     - 48 cores, more clock gates
   * - Synthesized cells
     - 46,071
     - 43,439
     - 42,735
   * - Scan flops
     - 9,014
     - 8,920
     - 8,920
   * - Die (bounding box)
     - 193.1 x 137.7 um
     - 190.9 x 136.6 um
     - 190.5 x 136.1 um
   * - WNS before repair (SS, ideal clocks)
     - -384.7 ps
     - -464.3 ps
     - -481.0 ps
   * - Endpoints failing before repair
     - 1,989
     - 1,667
     - 1,384
   * - Placed standard cells (no taps)
     - 48,923
     - 46,271
     - 45,519
   * - Standard-cell area (no taps)
     -
     -
     - 6,224.6 um2
   * - Worst setup, placed report (SS)
     - +6.3 ps
     - +3.8 ps
     - -4.7 ps
   * - Worst hold, placed report (SS)
     - +33.1 ps
     - +34.7 ps
     - +34.8 ps

The repair's own lines for the last run::

   [INFO RSZ-0094] Found 1384 endpoints with setup violations.
      0* | ... | -481.012 |   -39457.1 |  -459911.3 |   1384 | u_pending.free_map\[540\]$_SDFF_PP1_/D
   final | ... |   11.900 |   -24000.0 |        0.0 |      0 | u_pending.g_bank\[7\].u_ram.u_macro/raddr_in[5]

The repair reports +11.9 ps because it times with ``scan_en`` free, while the placed report
holds it at 0 as sign-off does, and the small miss of 4.7 ps there went to the clock
tree stage, which repairs setup again. The worst paths stay in the pending store's free
map search and on the read address of the pending macros, which sit at the far end of
the south arm.

Placement adds about 6% to the synthesized count at 48 cores, and 2,800 more cells come
with the hold repair after the clock tree (run record "Clock tree at 48 cores").
