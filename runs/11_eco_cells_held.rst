ECO with unchanged cells held in place
======================================

This run starts from the detailed-route database of run 10 (same commit up to that
stage, content stamps unchanged) and reruns the ECO at commit fd15dca: cells that the
repair does not touch are LOCKED during legalization, a swap between threshold voltages
no longer counts as a pin change, and nets in a violation that the router keeps are
routed again from scratch. Sign-off ran with ``-j 10``.

::

   eco: setup -40.7 ps, hold 2.0 ps, slew 44 pins over and -45.4% worst margin before the repair; 229 nets routed again
   timing: 5_3_eco_1 ss setup 1.9 ps, TNS 0.0 ps, hold 9.0 ps
   timing: 5_3_eco_1 ff setup 217.5 ps, TNS 0.0 ps, hold 5.1 ps
   eco: setup 1.9 ps, hold 5.1 ps, slew 0 pins over and 4.9% worst margin before the repair; 33 nets routed again
   timing: final ss setup -15.3 ps, TNS -340.4 ps, hold 9.0 ps

The first round routed 229 nets again, against 1,142 in run 10, and its detailed route
reached 0 violations in 13 passes. It left every target met in the flow's timing. The
second round started only because one pin had 4.9% of slew margin against the 5% that
the trigger asked for; it routed 33 nets again and left setup at -15.3 ps.

Sign-off (SIGNOFF FAIL, 22 passed)::

   fail setup/func/SS: -0.01531 ns, u_pending.found_entry[6]$_SDFF_PP0_/QN to u_pending.free_map[154]$_SDFF_PP1_/D; 61 of 18828 endpoints miss
   fail hold/func/FF: -0.000311 ns, in_desc[47] to u_lookup.u_desc_skid.entry_second[47]$_DFF_P_/D
   fail hold/shift/SS: -0.001833 ns, scan_in[3] to u_release.buffer[149]$_DFF_P_/SI
   fail clocks slew/func/TT: 74.697 ps (at most 60), u_dispatch.g_body[1].entry[9]$_DFF_P_/CLK
   electrical: pass (the slew pin of run 10 is gone)

The fix that followed: a round starts on slew only for a pin within 1% of the limit,
while it still repairs to 5%, so that a round which would only add margin does not
route nets again. The clock slew pin is the same as in run 10 although no cell moved
this time, so it does not come from the ECO; it was not traced further.
