Clean make signoff with the register names, the denser grid and two ECO rounds
==============================================================================

This run is ``make signoff`` in a fresh clone at commit 0074515, on 4 threads: the flow
from an empty build folder to GDS and the hand-off views, every sign-off check
(``signoff run signoff/baltoro_phs.toml -j 4``), the own scripts on every netlist and on
the final database, the four-state simulation and the scan shift simulation. It took
10,093 s (2 h 48 min), of which detailed routing was 46 min, the two ECO rounds 80 min and
sign-off 25 min.

Three changes since record "Full flow and sign-off at 32 cores" went into it, each tried
first on the run 09 database or its placed netlist.

- Register names. The memory passes of synthesis widened register arrays such as the
  core loads into rows of several words, so their flops were named
  ``cluster_sum[0][10]`` where the RTL has ``cluster_sum[1][1]``. Synthesis now maps
  the arrays to flops word by word before those passes. On a placed netlist the RTL
  comparison then passed (28,879 points, all but one proved).
- Grid. The M8 straps carried up to 6 mA sideways from each M9 strap into the pending
  row. The run 09 database with only its M8 and M9 rebuilt at 10.8 um in place of
  21.6 um read 1.87% on VDD and 1.92% on VSS in the sign-off ir check.
- ECO. Two rounds, each timed on its own extraction, and slew joins the trigger. On the
  run 09 database a second round left no slew miss (worst margin 3.5%), setup +4.5 ps
  and hold +6.8 ps.

Flow
----

::

   outline: core L 20087.0 um2, cells after scan 5729.9 um2, macros 4926.9 um2, utilization 53.1%
   [INFO RSZ-0032] Inserted 4117 hold buffers.
   timing: routed_estimate ss setup -169.2 ps, TNS -50496.3 ps, hold 5.7 ps
   timing: repaired ss setup 9.0 ps, TNS 0.0 ps, hold 15.3 ps             (global route, 0 overflow)
   route: 0 violations after detailed routing                           (2,731 s)
   timing: 5_2_detail_route ss setup -40.7 ps, TNS -10300.9 ps, hold 9.7 ps
   eco: setup -40.7 ps, hold 2.0 ps, slew 44 pins over and -45.4% worst margin before the repair; 1142 nets routed again
   eco: setup -27.9 ps, hold -17.6 ps, slew 5 pins over and -40.0% worst margin before the repair; 472 nets routed again
   timing: final ss setup -10.4 ps, TNS -49.4 ps, hold 17.3 ps
   timing: final ff setup 217.8 ps, TNS 0.0 ps, hold 5.1 ps

The synthesis is 40,033 cells, and timing after the tree and at global route is worse
than in run 09 (the estimate at global route reads -169 ps against -119 ps). The worst
paths after detailed routing all end in the pending store's free map: the decoded
``found_entry`` index drives the 1,024 free-map bits through four levels of BUFx2 fanout
trees, about 280 ps of buffers, with 35 ps of clock skew against it::

   u_pending.found_entry[5]$_SDFF_PP0_/QN     463.3
   _50158_/Y (BUFx2_ASAP7_75t_SL)             610.7
   _50853_/Y (BUFx2_ASAP7_75t_SL)             828.3
   u_pending.free_map[799]$_SDFF_PP1_/D      1547.7   slack -40.7 ps

The first ECO round's detailed route kept one M3 spacing violation from its 17th pass to
its 39th, cleared it at the 40th, and the round took 58 minutes. Its legalization moved cells freely, so
1,142 nets lost their wiring, and the round left hold at -17.6 ps. The second round
ended at 0 violations, with -10.4 ps of setup left in the flow's own timing.

Sign-off
--------

SIGNOFF FAIL with 22 checks passed::

   FAIL  slack        fail setup/func/SS: -0.001626 ns, u_pending.found_entry[6]$_SDFF_PP0_/QN to u_pending.free_map[154]$_SDFF_PP1_/D; 4 of 18828 endpoints miss
                      fail hold/shift/SS: -0.008187 ns, scan_in[3] to u_release.buffer[149]$_DFF_P_/SI
                      fail hold/shift/TT: -0.001032 ns, the same path
   FAIL  clocks       fail slew/func/TT: 76.516 ps (at most 60), u_dispatch.g_body[1].entry[9]$_DFF_P_/CLK; 1 of 8802 pins over
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst _45385_/B 0.3558 ns (at most 0.32)
   FAIL  ir           fail pending/drop/VDD: nothing fails under the pending row: remove the row
                      drop/VDD: 1.8847 % (at most 3); drop/VSS: 1.7803 %
   FAIL  rtl          fail pending/registers and pending/macros: nothing fails under the pending row
                      note: not a full proof: 1 of 28879 compare points rest on 20000 random cycles (u_release.closing[62])
   FAIL  record       fail excepted_endpoints: 346, recorded as 358; wire_length_um: 4.2612e+05, recorded as 4.0706e+05
   figures: placed_cells=49702 power_mw=115.72 setup_slack_ns=-0.001626 hold_slack_ns=-0.008187

The RTL comparison and the IR drop pass, so their pending rows are removed. DRC, LVS,
equiv, gatesim (24 runs), bench, coverage, mutants, crossings, grid, routing, placement,
macros, power, sdc, constrained and exceptions pass. The lock check was not applicable
in the clone, which has no locked limits beside it. The record check fails only because
the figures moved with these changes; they are recorded again after the run that
closes these items.

What is left comes after the ECO rounds. The setup miss is the free-map path above. The
shift-mode hold miss is on a scan-in path, which the functional rounds do not time
because the functional SDC holds ``scan_in``. The clock slew pin is on a gated branch of
the dispatch queue, and the data slew pin is on a net of the pending store; which round
changed them was not traced. The next changes hold every cell that the repair does not
touch in place during the ECO's legalization, route the nets of any violation that the
router keeps again from scratch, and add a third round in the shift mode.

.. image:: pictures/10_final.png

Own checks in the same run::

   cell-list audit: 1_synth to 6_final, ten netlists, each pass
   build/flow/6_final.v: SLVT 1070 of 49702 cells, 2.2% (limit 28%), pass
   utilization of the L core: 59.4% (11928 of 20087 um2, margin 1.08 um)
   floorplan check: pass
   every own check failed on its bad input
   xcheck: 4 passed, 0 failed
   scan: 8 passed, 0 failed

The four-state simulation of the final netlist reports both of its dispatches with an
unknown ``dsp_core``. The check counts control outputs only, so it passes, and the
unknown core number in the netlist was not traced further.
