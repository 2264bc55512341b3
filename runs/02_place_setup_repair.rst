Placement at 64 cores: setup repair before detailed placement
=============================================================

With the ties split, placement still missed setup by 393 ps at SS with ideal clocks,
over 1,960 endpoints of the placed report, because the flow had no timing repair at all.
(The repair counts 1,989, since it times with ``scan_en`` free, while the report holds it
at 0 as sign-off does.) Synthesis maps for
LVT only, and the deepest cones (the pending store's free map search, the core
selector's least-load compare) were longer than one cycle once placed wires were added.

The fix added ``repair_timing -setup -setup_margin 10`` after ``repair_design``, with the
kit's default move sequence (unbuffer, Vt swap, sizing, pin swap, buffering, cloning).
The 10 ps margin is kept for the clock tree. The repair's own lines::

   [INFO RSZ-0094] Found 1989 endpoints with setup violations.
      0* | ... | -384.742 |   -48653.0 |  -355569.6 |   1989 | u_pending.free_map\[559\]$_SDFF_PP1_/D
   final | ... |   10.194 |   -24000.0 |        0.0 |      0 | reserve_ok$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 277 instances: 59 up, 0 up match, 0 down, 218 VT

Most of the gain came from Vt swaps (218 of 277 resized cells), which left SLVT at
178 of 48,923 cells (0.4%), far under the 28% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS (ideal clocks)
     - -393.4 ps
     - +6.3 ps (worst slack)
   * - TNS at SS
     - -366.6 ns
     - 0
   * - Failing endpoints
     - 1,960
     - 0
   * - Worst hold
     - +33.1 ps
     - +33.1 ps
   * - Standard cells
     - 48,908
     - 48,923

The worst path after repair runs from the pending store's entry search to the free map
(placed report, SS, ideal clocks)::

   Startpoint: u_pending.found_entry[6]$_SDFF_PP0_
   Endpoint: u_pending.free_map[81]$_SDFF_PP1_
      83.7 ^ u_pending.found_entry[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     132.4 ^ _58919_/Y (BUFx3_ASAP7_75t_SL)
     ...   nine O2A1O1Ixp5 stages of the priority chain ...
     904.1 ^ wire1320/Y (HB1xp67_ASAP7_75t_L)
    1115.1 ^ _60634_/Y (AO21x1_ASAP7_75t_L)

Not kept: the database of these 64-core runs was replaced by the 48-core runs, so this
record has no layout picture.
