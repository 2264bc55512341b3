APB crossing repairs and port-register placement: the development layouts
==========================================================================

Two faults of the APB crossing were mended, each with a bench case that fails before its
mend and passes after it ("Baltoro-PHS design review", F1 and F2):

- After a short ``rst_n`` pulse, the ``clk`` side's request synchronizer restarted from 0,
  saw the request that was still high as a new one and decided a ``THRESH`` or ``ID``
  read again in the sweep, changing the word while the APB side took it. The ``clk``
  reset now leaves the synchronizer running and marks the request as seen (f1da82d).
  ``answer_at_reset`` failed 31 of its 56 tries per register on the crossing of 6c7fb4d.
- A review of that mend, with over 5,000 simulated reset cases, found nothing against it
  but found an older fault: after an ``apb_rst_n`` pulse with the handler table busy, a
  new access was taken while an ``HT_WRITE`` taken before the pulse still waited, so the
  old write went to the new entry, or the new access ended on the old write's completion
  and was never performed. A request is now taken only when no table write waits, and
  only a taken request is acknowledged (1ebd367). ``table_write_at_apb_reset`` failed on
  the crossing of 2e942fe (entry 10 never written).

Record 25 had missed two clock limits. Its descriptor input registers had followed the
descriptor data to the pending store, up to 185 um from the west pins, and their skid's
two gated clock trees spread over the south arm. In record 24's development layout the
same registers stood at x 140 to 190 um as well, and the longest clock-pin nets of that
layout were these trees' leaves, whose buffers stood 46 to 51 um from their flops
(``clknet_4_3__leaf_u_lookup.u_desc_skid.g_gate[1]``: 53.6 ps at TT from the flow's own
extraction, 53.5 ps in sign-off). The flow now holds the 256 input registers in a column
east of the context macros, level with their pins, during global placement, and the tree
stage also splits a clock net that reaches a flop more than 30 um from its driver
(0b7798a).

First layout: 0b7798a, stopped after detailed routing
------------------------------------------------------

A clone of 0b7798a (with F1's mend, before F2's) ran on 8 threads to detailed routing.
Placement and the tree came out as intended::

   place: 256 input registers held beside the west pins
   clock: 1 clock nets to split, 0 of them for distance alone
   timing: repaired ss setup -19.6 ps, TNS -57.4 ps, hold 8.3 ps        (tree stage)
   timing: repaired ss setup 39.4 ps, TNS 0.0 ps, hold 14.5 ps          (global route)
   route: 0 violations after detailed routing
   timing: 5_2_detail_route func ss setup -2.8 ps, TNS -2.8 ps, hold 10.4 ps   (extracted)

It was stopped there, because F2's mend changed the RTL. On its routed database and the
flow's own extraction, the worst clock-pin slew at TT on a flop was 21.4 ps (against 53.6 ps
for record 24 read the same way), and the port registers' clock arrivals at SS lay within
-16.0 and +15.3 ps of their mean of 312.9 ps (record 24 read the same way: -30.4 and
+34.2 ps, which sign-off gave as 40.1 ps). These readings come from a session that loads
the database and parasitics and lists each clock net's worst pin slew and each port
register's arrival; they are not sign-off figures.

Second layout: 1ebd367, the ECO rounds stop with DRT-1231
----------------------------------------------------------

A clone of 1ebd367 (both crossing mends) ran on 8 threads with bench and review work
beside it. Up to the routed database it looked like the first layout::

   clock: 0 clock nets to split, 0 of them for distance alone
   timing: repaired ss setup 9.7 ps, TNS 0.0 ps, hold 13.0 ps           (tree stage)
   timing: repaired ss setup 37.2 ps, TNS 0.0 ps, hold 20.6 ps          (global route)
   route: 2 violations after detailed routing
   timing: 5_3_recover func ss setup 21.5 ps, TNS 0.0 ps, hold 16.7 ps  (fresh session)

At the tree stage the port registers' clock arrivals lay within -9.3 and +8.8 ps of their
mean (placement estimate). On the routed database and the flow's extraction they lay within
-12.6 and +12.5 ps of 334.1 ps at SS, and the worst clock-pin slew at TT was 38.1 ps at a
macro clock pin and 23.9 ps at a flop. The two routing violations are M1 spacings that the router
held for 60 passes.

The first ECO round then repaired 36 nets for slew (59 buffers) and 44 hold endpoints at FF
(43 buffers), and its incremental detailed route stopped::

   [ERROR DRT-1231] Pin u_dispatch.select_b_desc\[68\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 134 DRT-1231

The flop stands at the east end of its row, beside the tap cell and the halo of the first
pending-store macro, and its SE pin is on a scan-enable net of 55 pins that the round did
not change. f4d7f8b made the round destroy the wires of the named pins' nets and route
again in the same session. That is slow: the failed route had left the database
without wires, so the second route started from the guides with 23,755 violations and
stayed at 358 from its fifth pass to its sixteenth, with violations all over the die.
Two passes of rerouting the violating nets left 366. The second ECO round stopped with
DRT-1231 on two other pins (an SI and an SE pin) and went the same way.

Three changes were tried in scratch sessions on this database, each without success: an
explicit ``pin_access`` before the route (it passed, and the route still stopped on the same
pin), two free sites on each side of every new or resized cell (legalized, same stop), and
``dont_touch`` on the scan-enable nets during the slew repair (same 59 buffers, same stop).

Two more tries in scratch sessions show where the fault lies. With the named pin's cell
moved by 0.54 um and legalized, and the same-session route allowed 64 passes, it still
started from 23,861 violations and stayed at 358. From a database written just before the
route and read in a new session, with the wires of the named pin's net destroyed, the
route went past that pin and stopped with DRT-1231 on two others
(``u_release.g_queue[0].entry[17]`` SI and ``u_pending.free_map[400]`` SE). Every pin named so
far is a scan pin (SE or SI) of an unchanged flop. A retry in a new session costs about eight
minutes against the same-session full route's 50, but more than one is needed, and it was
left for the next run.

The rounds did end, though, in 3,137, 3,108 and 2,643 s. The third, in the shift
mode, also met DRT-1231 and came down to 70 violations after its full route. The flow
then wrote the final database and GDS::

   timing: final ss setup 18.9 ps, TNS 0.0 ps, hold 23.4 ps
   timing: final ff setup 182.9 ps, TNS 0.0 ps, hold 9.7 ps

Sign-off on that build
----------------------

``signoff run signoff/baltoro_phs.toml --only clocks,slack,routing -j 8`` on this build
(its clone has no lock beside it) gave::

   PASS  slack        45 of 45 items passed, 119 s
   FAIL  routing      5 of 6 items passed, 254 s
           fail rules/Metal_Spacing/M1: 2 in build/signoff_dev16/routing/violations.txt: _26899_ and _26910_ at 8.415 114.147 um, _36896_ and _36907_ at 31.527 65.944 um
   FAIL  clocks       16 of 18 items passed, 420 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row baltoro_phs:clocks:port_skew/func/SS/clk: remove the row
           fail pending/slew/*/TT: nothing fails under the pending row baltoro_phs:clocks:slew/*/TT: remove the row

Both clock limits are met: the port registers lie within 16.7 ps of their mean arrival at
SS (``u_dispatch.head[208]``), and the worst clock-pin slew at TT is 21.6 ps
(``u_release.buffer[147]``). The clocks check failed only on the two pending rows, which
were removed. What the ECO rounds' own router reports had counted was cleared by their
last passes, and the routing check found only the two M1 spacings that the detailed route
had held for 60 passes, next to the context macros. They replace the clock rows in
signoff/pending. The other sign-off checks were not run on this build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Record 24
     - Record 25
     - This build (1ebd367)
   * - Setup at SS
     - +18.9 ps
     - +3.4 ps
     - +18.9 ps
   * - Hold, worst corner
     - +10.3 ps
     - +11.8 ps
     - +9.7 ps at FF
   * - Clock-pin slew at TT (at most 60 ps)
     - 53.5 ps
     - 77.1 ps
     - 21.6 ps
   * - Port registers against the mean clock arrival, SS (within 60 ps)
     - 40.1 ps
     - 69.7 ps
     - 16.7 ps
   * - Wire length
     - 421,084 um
     - 403,122 um
     - 387,500 um
   * - Routing rule markers
     - 0
     - 0
     - 2 (M1 spacing)

Release run stopped
-------------------

``make signoff`` in a fresh clone of 8853a11 (which differs from 1ebd367 in its bench, its
records and its ECO retry) was started beside the second layout and stopped in its
recovery stage, once the ECO rounds above had shown that it would meet the same DRT-1231
on the same database, at about 50 minutes a round, and could not end inside the session.

What was not run
----------------

Only the clocks, slack and routing checks of sign-off ran, on the second layout. The
first layout's figures are the flow's own readings. ``make hold-report``, ``make power-breakdown`` and ``make
model`` were not run.

.. image:: pictures/26_routed.png
