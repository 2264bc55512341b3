ECO with the slew trigger at 1% and a shift-mode round
======================================================

This run continues run 11's build at commit 87889de: the first ECO round's database
is the one that runs 11 and 12 both made with the same script behaviour (229 nets
routed again, setup +1.9 ps, hold +5.1 ps in both), reused under its content stamp, and
the second and third rounds ran with the new trigger. Sign-off ran with ``-j 12``.

::

   eco: setup 1.9 ps, hold 5.1 ps, slew 0 pins over and 4.9% worst margin on the routed database, nothing repaired
   timing: 5_3_eco_2 shift ff setup 1107.6 ps, TNS 0.0 ps, hold -4.4 ps
   eco: setup 1015.3 ps, hold -4.4 ps, slew 0 pins over and 4.9% worst margin before the repair; 5 nets routed again
   timing: final ss setup 1.9 ps, TNS 0.0 ps, hold 9.0 ps
   timing: final ff setup 217.5 ps, TNS 0.0 ps, hold 5.1 ps

Sign-off (SIGNOFF FAIL, 22 passed)::

   PASS  slack setup in every mode and corner: setup_slack_ns=0.007001
   fail hold/func/FF: -0.00031 ns, in_desc[47] to u_lookup.u_desc_skid.entry_second[47]$_DFF_P_/D
   fail hold/shift/SS: -0.001836 ns, scan_in[3] to u_release.buffer[149]$_DFF_P_/SI
   fail clocks slew/func/TT: 74.697 ps (at most 60), u_dispatch.g_body[1].entry[9]$_DFF_P_/CLK
   ir: drop/VDD 1.8847 %, drop/VSS 1.7711 %        rtl, electrical: pass (pending rows removed)
   figures: placed_cells=49663 power_mw=115.7 hold_slack_ns=-0.001836

DRC, LVS, equiv, rtl, gatesim, bench, coverage, mutants, crossings, power, ir and
electrical pass. The own checks on the same build: the floorplan and scan rules pass on
the final database, every own check fails on its bad input, and the scan shift simulation
passes all eight chains. This is the best routed database, and its hand-off views were
built by ``make handoff``.

Left open, in signoff/pending: the two hold endpoints (0.3 ps and 1.8 ps), which the
ECO rounds read as met on their own extraction with both corners loaded, the one clock
pin over the slew limit at TT, and the record figures.

.. image:: pictures/12_final.png
