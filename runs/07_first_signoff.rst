First sign-off of a routed database
===================================

The routed database of record "Detailed route and routed timing at 48 cores" went
through the ECO (setup repaired on extracted parasitics, 312 nets routed again), fill and
GDS, and then through sign-off's timing, layout and deck checks (``--only
timing,layout,decks``, in a copy of the configuration that names this database). Its
RTL was already older than the committed one, so the logic checks were not run on it.

The verdict was SIGNOFF FAIL with 13 checks passed and these failures::

   FAIL  routing      5 of 6 items passed
         fail shorts: 26 shorts: VDD to the obstruction of g_context[0].u_ram.u_macro on M2
         at 11.254 31.058 um, ... and 21 more
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        38 of 45 items passed
         fail setup/func/SS: -0.018566 ns, u_pending.found_entry[5]$_SDFF_PP0_/QN to
         u_pending.free_map[506]$_SDFF_PP1_/D; 245 of 19080 endpoints miss, by 1.894 ns in all
         fail removal/shift/SS: -0.039988 ns, rst_n to u_clk_reset.release_first$_DFF_PN0_/RESETN
         fail hold/shift/SS: -0.12659 ns, apb_rst_n to u_apb_cdc.u_apb_reset_sync.first_stage$_DFF_P_/D
         (the same two at TT and FF)

What passed: placement, grid, macros, LVS, DRC (0 markers beyond the stock classes),
power (115.5 mW), IR drop (2.93%, 20.5 mV, under the 3% limit), parasitics, corners,
clocks (skew 57 ps, port skew 26 ps, clock slew 41 ps), constrained, exceptions, sdc.

Causes and fixes
----------------

Shorts. The grid was built before the taps. Its M1 and M2 rails follow the rows, and
the rows were cut around the macro halos only later, by ``tapcell``, so a rail ran along
the bottom edge of every macro. The macro sits at y = 31.056 um and the rail at the row
boundary 31.050 um is 18 nm wide, so it enters the macro's M2 obstruction by 3 nm. Two
points per macro give the 26 shorts. Fix: the taps stage now comes before the grid, and
the rails then stop at the halos.

Port buffers. ``buffer_ports`` leaves out inputs under case analysis (``scan_in`` is
held at 0 in the functional SDC) and the scan outputs, which the stitch drives from the
``test_mode`` gates. Fix: the placement stage inserts a ``BUFx2`` on each of the 16 nets.

Shift-mode removal and hold at the reset synchronizers. The functional SDC cuts hold on
the reset pins, and the flow repaired hold in that mode only, while in the shift mode the
reset pins are timed inputs of the shift clock. Fix: a stage after the clock tree repairs
hold with the shift SDC. Tried on this run's clock-tree database, it found 565 endpoints
(margin included) and fixed them with 85 hold buffers::

   timing: shift ss setup 1024.0 ps, TNS 0.0 ps, hold -194.1 ps
   timing: shift_repaired ss setup 1021.3 ps, TNS 0.0 ps, hold 11.7 ps
   Endpoint: u_apb_reset.release_second$_DFF_PN0_ (removal check against rising-edge clock apb_clk)
     22.6   slack (MET)

Setup at SS. The ECO's repair timed the nets it changed on estimated wires and reached
+0.25 ps; extracted after the incremental route they read -18.6 ps (sign-off agreed,
-18.566 ps). The worst path still runs from the pending store's entry search to its free
map, through three ``HB1xp67`` cells that ``repair_design`` had used as wire and slew
buffers (155 ps for the three)::

   1231.8 ^ _57823_/Y (NOR4xp25_ASAP7_75t_L)
   1286.3 ^ wire1401/Y (HB1xp67_ASAP7_75t_L)
   1338.9 ^ load_slew1400/Y (HB1xp67_ASAP7_75t_L)
   1387.9 ^ wire1399/Y (HB1xp67_ASAP7_75t_L)
   1484.6 v u_pending.free_map[506]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
    -18.6   slack (VIOLATED)

The netlist had 804 such ``HB1xp67`` repair buffers. Fixes: the hold buffers (``HB*``) are
now kept out of wire, slew and setup repair and freed only for hold repair; the global
route repair keeps 40 ps of setup (record "Detailed route and routed timing at 48
cores"); the ECO keeps 20 ps.

The flow's own drop analysis at SS read 18.2 mV on VDD (2.9% of 0.63 V), and sign-off
read 20.5 mV at its own corner and workload, so the grid has little room left.

.. image:: pictures/07_routed_filled.png

The fixed flow was then started from a clean build with ``make flow-signoff``.
