Routing mends: the NAND5xp2 spacing and DRT-1231 at pin straps
================================================================

Record 26 left two routing faults on the flow of 1ebd367: two M1 spacing markers that the
detailed router held for 60 passes, and DRT-1231 (a pin without an access point) in every
ECO round, on scan pins of flops that no repair had touched. Both causes were found in
scratch sessions on record 26's databases, and 0f05d25 mends them.

M1 spacing beside NAND5xp2
--------------------------

Both markers stand where a ``MAJIxp5`` abuts a ``NAND5xp2`` on its west side, both in R0::

   violation type: Metal Spacing
       srcs: net:_26899_ net:_26910_
       bbox = (8.4070, 114.0460) - (8.4240, 114.0680) on Layer M1
   _54261_ MAJIxp5_ASAP7_75t_L 8046 113940 8424 114210 R0   (output _26899_)
   _54272_ NAND5xp2_ASAP7_75t_L 8424 113940 8802 114210 R0  (output _26910_)

The second marker, at x 31.519 to 31.536 um, is the same pair (``_68569_`` and
``_68581_``). ``NAND5xp2`` keeps its output strip at x 0.009 to 0.027 um, 9 nm from its
west edge. In the kit's RVT LEF only that pin and the output of the latch ``DHLx2``
(14 nm), which the design does not use, come that close to a cell edge. A via on that strip puts M1 at the cell
edge, 17 nm from the ``MAJIxp5`` output strip that ends 17 nm inside its own cell, and
M1 needs 18 nm. These were the layout's only two abutments of that pair (249 ``MAJIxp5``,
136 ``NAND5xp2``). The legalizer now keeps a free site on each side of every
``NAND5xp2`` in the placement, tree, shift-hold, global-route and ECO stages, since
optimize_mirroring can also turn the strip to the east.

DRT-1231 on unchanged scan pins
-------------------------------

A new session that reads record 26's ``5_2_detail_route.odb`` and calls
``detailed_route`` on it, unchanged, stops after 289 s on the pin that the first ECO round
named, and so does the recovered database::

   [ERROR DRT-1231] Pin u_dispatch.select_b_desc\[68\]$_DFF_P_/SE does not have access point

So neither the repairs nor the recovery cause it. Pin access does not change either: the
preferred access point of every one of the 181,694 signal pins read the same before and
after a new ``pin_access`` in that session. Routing the database with its wires detached
during pin access, or with ``-no_pin_access``, stopped on the same pin.

The ``SE`` pin of ``SDFHx1`` has an M2 strap (x 0.211 to 1.229 um in the cell) besides its M1
shapes, and so does ``SI``. The routed ``SE`` net ends an M2 wire on that strap at
x = 71.820 um, 5 nm inside it and 9 nm west of the via at the pin's access point at
71.829 um::

   op 4 M2 71073 67005
   op 5 M2 71820 67005      (wire end, no via)
   via VIA23 at 71829 67005

71.820 um is a gcell line (gcells of 0.570 um). In the first pass of a new route, the
worker west of that line takes the pin in through the wire end on its edge, but finds no
access point inside its box, since both lie east of the line, and the router stops. In
the session that routed the wire the same ends were harmless, because the router only
reaches them again in workers that hold the access point.

That database has 27 nets that end an M2 wire without a via on one of their own pin
straps at a gcell line. They include ``net2461`` (the net named above) and ``_04743_``,
which record 26's second ECO round named. With the wires of those 27 nets destroyed
between ``global_route -start_incremental`` and ``-end_incremental``, the same session
routed the database without a stop (two passes, 701 s on 8 threads). Each ECO round now
finds such nets before each detailed route and routes them again with the changed nets.

An ECO round on record 26's recovered database in a scratch session, with the new stage
on 7 threads and without the new padding (its placement predates it), found those 27
nets, repaired 40 slew nets and 88 hold endpoints, and routed without DRT-1231. Its two
passes over the nets left in violation also routed without a stop. The two M1 markers of
that placement stayed, as they come from the abutments.

Development build of 0f05d25
----------------------------

A clone of 0f05d25 ran ``make gds`` and ``make handoff`` on 8 threads, from an empty
build, in 4,357 s to the GDS. The placement kept a free site beside every ``NAND5xp2``,
and the detailed route ended clean::

   route: 0 violations after detailed routing
   timing: 5_2_detail_route func ss setup 3.4 ps, TNS 0.0 ps, hold 15.3 ps
   eco: 25 nets with a wire end on a pin strap at a gcell line routed again
   eco: setup 4.2 ps, hold 0.4 ps, slew 3 pins over and -19.1% worst margin before the repair; 275 nets routed again
   eco: 7 nets with a wire end on a pin strap at a gcell line routed again
   eco: setup 20.4 ps, hold 10.2 ps, slew 2 pins over and -7.6% worst margin before the repair; 15 nets routed again
   eco: 6 nets with a wire end on a pin strap at a gcell line routed again
   eco: setup 952.5 ps, hold 1.9 ps, slew 0 pins over and 5.1% worst margin before the repair; 5 nets routed again
   timing: final ss setup 20.4 ps, TNS 0.0 ps, hold 24.6 ps
   timing: final ff setup 181.0 ps, TNS 0.0 ps, hold 10.2 ps

The three ECO rounds took 524, 489 and 504 s, against 3,137, 3,108 and 2,643 s in record
26, and no round met DRT-1231. Each round's router ended with no violation, so the passes
over nets left in violation did not run. The same-session retry on DRT-1231 stays in the
stage but did not run.

``signoff run signoff/baltoro_phs.toml -j 8 --record`` on that build (its clone has no
lock beside it) gave SIGNOFF PASS, 27 passed, with lock, frozen, antenna, rebuilt,
levels, faults and record not applicable, in 690 s, and wrote the rows of
runs/signoff.csv for the release run::

   PASS  routing      6 of 6 items passed, 330 s
   PASS  clocks       16 of 16 items passed, 506 s
   clocks port_skew/func/SS/clk | 0.017364 ns (at most 0.06), u_dispatch.head[206]$_DFF_P_/CLK at 0.3042, mean 0.3215
   clocks slew/func/TT | 22.627 ps (at most 60), u_release.buffer[147]$_DFF_P_/CLK; 0 of 9034 pins over
   slack setup/func/SS | 0.020431 ns, replay_free$_SDFF_PP0_/QN to u_lookup.read_slot[105]$_SDFF_PP0_/D
   slack hold/func/FF | 0.010217 ns, u_core_select...core_load[1]$_DFFE_PP_/QN to u_lookup.way_word[254]$_DFF_P_/SI

Every own script passed on that build: the cell-list audit of all thirteen netlists, SLVT
1.0% (478 of 48,156 cells), the floorplan and scan rules, the spare check (36 groups, 684
cells), the bad inputs, the final timing, the pictures, the four-state simulation (6 of
6, on the RTL and the synthesized and final netlists), scan shift (8 of 8 chains) and the macro
clock-gate simulation. ``make hold-report`` counted 1,702 hold buffers, 501 of them on
scan links. ``make model`` passed its three models on this machine after rumur was
installed from its apt package.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record 26 (1ebd367, flow of f4d7f8b)
     - This build (0f05d25)
   * - Routing rule markers
     - 2 (M1 spacing)
     - 0
   * - ECO rounds that met DRT-1231
     - 3 of 3
     - 0 of 3
   * - Time of the three ECO rounds
     - 8,888 s
     - 1,517 s
   * - Setup at SS, hold at FF
     - +18.9 ps, +9.7 ps
     - +20.4 ps, +10.2 ps
   * - Clock-pin slew at TT, port-register skew at SS
     - 21.6 ps, 16.7 ps
     - 22.6 ps, 17.4 ps
   * - Wire length
     - 387,500 um
     - 387,359 um
   * - Placed cells
     - not run
     - 48,156

What was not run
----------------

The lock item could not run in the build's clone, and the release run (record 28) runs it.
The spill-enable mutants ran in CI, not on this build. ``make power-breakdown`` was not
run. The recovery stage's closing summary in its func session read -698.7 ps of setup at
SS while the next stage's fresh session read +4.2 ps on the written database, as in
records 23, 25 and 26.
