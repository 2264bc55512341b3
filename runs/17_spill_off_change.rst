Release 1.2 change: spilling off at THRESH.spill = 0, in metal only
===================================================================

These runs made the release 1.2 change on release 1.1's routed database and signed it off.
They ran in the development build folder on 8 threads (the scratch routes on 4), at the
commits named below, and not from a clean clone. The clean ``make signoff`` that makes
release 1.2 is still to be run.

Start: release 1.1 rebuilt
--------------------------

``make gds`` rebuilt release 1.1's database from its unchanged RTL, scripts and settings.
Every stage gave release 1.1's lines (record 16), and release 1.1's configuration signed
it off again (``make signoff-base``, 2,625 s) with SIGNOFF PASS, 29 passed, the record
check 18 of 18 within 2% of the recorded figures. The DEF that the change starts from is::

   9ad47ead6c3f2c9494a22885873efb892cf4b3511ada937b480a3ff4c309f03c  build/flow/6_final.def
   timing: final ss setup 20.7 ps, TNS 0.0 ps, hold 12.6 ps
   timing: final ff setup 243.4 ps, TNS 0.0 ps, hold 10.0 ps
   SIGNOFF PASS baltoro_phs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Gate point
----------

The gate goes where the design review put it (E1), at the D inputs of the sixteen Select A
registers ``stage_a_spill_plain[k]`` and ``stage_a_spill_after_hit[k]``, with one
``|THRESH.spill``. The timing allowed it: on release 1.1's extraction the slowest of the
sixteen D pins had 326.6 ps of setup slack at SS (``stage_a_spill_plain[7]``) and the
others up to 486.0 ps, so two gate delays and a detour of tens of microns fit. The spare
flop of E3 was therefore not needed, and no flop joins or leaves the clock tree or the
chains.

.. list-table:: SS setup and worst hold at the D pins, release 1.1 against the change
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Register
     - Group, detour
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``stage_a_spill_after_hit_0``
     - g26, 72.3 um
     - 463.5
     - 265.3
     - 77.0
     - 132.3
   * - ``stage_a_spill_after_hit_1``
     - g34, 20.9 um
     - 446.8
     - 386.4
     - 71.9
     - 91.5
   * - ``stage_a_spill_after_hit_2``
     - g36, 82.5 um
     - 432.9
     - 307.0
     - 59.9
     - 106.4
   * - ``stage_a_spill_after_hit_3``
     - g35, 56.2 um
     - 436.2
     - 335.9
     - 72.9
     - 109.1
   * - ``stage_a_spill_after_hit_4``
     - g25, 77.1 um
     - 434.5
     - 262.3
     - 63.1
     - 133.7
   * - ``stage_a_spill_after_hit_5``
     - g33, 70.7 um
     - 405.2
     - 289.6
     - 75.9
     - 120.9
   * - ``stage_a_spill_after_hit_6``
     - g30, 15.3 um
     - 415.0
     - 364.5
     - 69.3
     - 86.4
   * - ``stage_a_spill_after_hit_7``
     - g29, 6.3 um
     - 339.9
     - 305.9
     - 71.2
     - 83.5
   * - ``stage_a_spill_plain_0``
     - g26, 74.3 um
     - 486.0
     - 250.8
     - 68.1
     - 143.0
   * - ``stage_a_spill_plain_1``
     - g34, 20.7 um
     - 479.2
     - 397.9
     - 73.5
     - 97.3
   * - ``stage_a_spill_plain_2``
     - g36, 79.4 um
     - 460.7
     - 270.7
     - 48.4
     - 113.0
   * - ``stage_a_spill_plain_3``
     - g35, 56.7 um
     - 438.2
     - 293.5
     - 61.8
     - 114.3
   * - ``stage_a_spill_plain_4``
     - g25, 77.2 um
     - 455.4
     - 263.5
     - 52.3
     - 133.9
   * - ``stage_a_spill_plain_5``
     - g33, 69.8 um
     - 435.1
     - 206.3
     - 67.2
     - 148.5
   * - ``stage_a_spill_plain_6``
     - g30, 14.0 um
     - 453.0
     - 379.6
     - 59.0
     - 83.0
   * - ``stage_a_spill_plain_7``
     - g29, 10.4 um
     - 326.6
     - 272.1
     - 75.0
     - 91.8

Setup is the worst at SS and hold the worst of SS and FF, each on its own database's
extraction (``eco/spill_off/gate_slack.tcl``). The least setup slack after the change is
206.3 ps, and hold rose everywhere, since each flag now passes two more gates.

Spares
------

``eco/spill_off/change.tcl`` used 41 spares in ten groups. The enable takes the two groups
beside the threshold registers (g32 and g31): NAND2 and OAI21 pairs of bits, NOR2 and INV to
join them, an OAI21 for the enable and g31's BUFx4 to drive the sixteen gates. Each gate is
a NAND2 and INV pair or an OAI21 (both A inputs on the enable) and a NOR2 used as an
inverter, two gates a group, in g25, g26, g29, g30 and g33 to g36. Threshold bits 0 and 4
are taken behind their registers' inverters, through an XNOR2 each with its other input on
the tie net, because their QN nets reach M5 in release 1.1 and routing them again would
have changed that layer.

Only the second NAND2, OAI21, NOR2, INV and XNOR2 of a group serve, so every group keeps
one spare of each kind but g31's BUFx4. The spare check with the used list passed with the
distances of release 1.1 (largest 57.2 um, AND2, limit 58.0 um)::

   spares used: 41, by group: g25 4, g26 4, g29 4, g30 4, g31 5, g32 4, g33 4, g34 4, g35 4, g36 4
   kind BUFx4_ASAP7_75t_L: 35 of 36 spares free, largest distance 55.8 um to a free spare (55.8 um to any, limit 58.0)
   spare check: pass

An earlier choice that also used AND2 cells, one in each of g29 to g31, g34 and g35, left the
north-west corner 59.9 um from a free AND2 and failed that check on a trial database. The
price of keeping every kind is the gate detour, up to 82.5 um, which the slack above covers.

Routing
-------

The changed nets were routed as design review E2 asks, in ``eco/spill_off/route.tcl``: a
scratch session reads the changed DEF, turns every other net's wiring into special wiring
(516,120 segments, 622,415 vias and 91,875 patches on 50,905 nets) and routes the changed
nets on M2 to M4. ``eco/spill_off/splice.py`` writes their wiring into the changed database
and compares every other net word for word.

Three attempts led to the final route, each judged at the detailed router's report:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Outcome
   * - Every other net held, 64 iterations
     - 378 violations in the first pass, 41 left from the fourth iteration on (shorts and
       end-of-line spacing on M2 and M3 against held wires). The global router does not
       see held signal wiring, so its guides cross occupied tracks; stopped.
   * - Neighbours released in rounds
     - A round that ends on violations against nets of release 1.1 routed on M4 and below
       releases them, and the next round routes them with the changed nets. Cells more
       than 20 um from every pin to route are left out of the scratch session, which cut
       pin access from about 9 to 1.5 minutes. Rounds of 10 iterations: 2 violations, then
       0 (77 nets), but timing then missed (next row).
   * - Enable on seven weak gates in groups 50 um apart
     - Setup at SS -100.7 ps (TNS -546.2 ps) on ``spill[0]`` to
       ``stage_a_spill_plain[4]``, with 524 ps of slew on the INVx1 that drove the
       enable. The enable groups were chosen after the gates and fell on g25 and g36.
       The fix takes the two groups beside the threshold registers first and drives the
       enable with a BUFx4.

The final route took three rounds (802, 768 and 621 s on 4 threads), released three
neighbours (``_17994_``, ``_00560_``, ``_17759_``) and ended with no violation::

   route: 4 violations; 2 neighbours on M4 and below released for the next round
   route: 1 violations; 1 neighbours on M4 and below released for the next round
   route: 0 violations after detailed routing
   route: wiring of 76 nets written to build/eco/spill_off/route_wiring.json, 618 s
   splice: 50910 of 50910 other nets unchanged against build/eco/spill_off/1_change.odb
   splice: 86468 shapes above M4 on 6800 nets and fill, 0 differing from build/flow/6_final.odb
   splice: 73 changed nets and 3 released neighbours spliced into build/eco/spill_off/flow/5_4_fill.odb

76 nets were routed again (73 changed, 3 released), with 1,408 um of wire: 325 um on M2,
663 um on M3 and 419 um on M4. Layers changed: M1 pin stubs, M2, M3, M4 and V1 to V3.
Nothing on M5 and above changed. The final timing of the changed database equals release
1.1's, since no worst path runs through the change::

   timing: final func ss setup 20.7 ps, TNS 0.0 ps, hold 12.6 ps
   timing: final func ff setup 243.4 ps, TNS 0.0 ps, hold 10.0 ps
   timing: final shift ss setup 982.7 ps, TNS 0.0 ps, hold 12.6 ps

.. image:: pictures/17_changed_area.png

Sign-off
--------

``signoff run signoff/baltoro_phs_spill_off.toml -j 8 --record`` on the changed database
(commit 6e4b300 with the scripts as committed after it, 1,426 s) gave SIGNOFF FAIL with 24
checks passed::

   PASS  frozen       17 of 17 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        7 of 7 items passed
   FAIL  routing      5 of 7 items passed
   FAIL  drc          3 of 5 items passed
   figures: ... cell_area_um2=6956.7 wire_length_um=4.4183e+05 power_mw=114.76 setup_slack_ns=0.020736 hold_slack_ns=0.010007 ... eco_nets_rerouted=76
   SIGNOFF FAIL baltoro_phs_spill_off (not signed off): 24 passed; failed: gatesim, size, equiv, routing, drc

- frozen passed every item: ports, clock tree, placement, base layers, pins, pin order,
  outline and the layers M5 to M9 and V4 to V8 equal release 1.1's, and the goals hold no
  cell added, removed, moved or resized (0 each), with 76 nets rerouted.
- rtl proved the changed netlist against the patched RTL, and bench, coverage and mutants
  passed on the patched copy.
- equiv, gatesim and size did not run: ``files.synth`` named the resynthesized netlist in
  the wrong folder. With the path mended (commit 66429d0), ``signoff run --only
  equiv,size,gatesim --record`` on the same build passed all three (282 s): equiv 6 of 6
  against the resynthesized patched RTL (41,510 cells), gatesim 24 of 24 on that netlist
  and the final one, size 2 of 2.
- routing found 40 corner-spacing misses (11 on M2, 29 on M3), and drc 23 corner-to-corner
  markers (M2.S.6, M3.S.6) at the same places. Every one lies between a wire that the change
  routed again and a held wire. The scratch router reported no violation, so it does not
  judge corner spacing against the held special wiring. Both checks stand in
  signoff/pending. The next attempt releases each miss's held partner, all of which are
  routed on M4 and below, into a further round, as the route stage already does for the
  router's own markers.

The record rows of ``baltoro_phs_spill_off`` in runs/signoff.csv come from this failing
run. Its timing, area, power and wire figures are those of the changed database, and they
have to be written again once routing and drc pass.

Own scripts on the changed database, all passing: the cell-list audit of the resynthesized,
changed and final netlists; SLVT 623 of 50,320 cells (1.2%); the floorplan and scan rules;
the spare check with the used list; the four-state simulation on the patched RTL, the
resynthesized and the final netlist (6 of 6); the scan shift simulation through the eight
chains of the final netlist; the mutant script (10 of 10 caught, in CI at 6e4b300). The
hand-off views of the changed database were written, and its spare list marks the 41 used
spares.

What failed or went unchecked
-----------------------------

- Release 1.2 is not signed off: routing and drc fail on corner spacing, and the clean
  ``make signoff`` at a commit holding good record rows has not been run.
- ``make signoff`` as committed has not been run end to end. Its parts ran one by one in the
  development build: ``make gds``, ``make signoff-base``, the change stages, the change's
  sign-off, hand-off, checks, timing, picture, four-state and scan simulations.
- ``eco/spill_off/mutants.sh`` was seen to fail on a bad input (release 1.1's testbench,
  where four of the ten mutants survive) in a trial run outside CI only.
- The design review's E2 expected ``global_route -start_incremental`` to be the trouble.
  The held-net method kept M5 and above, but its router misses corner spacing against held
  wires, which only sign-off showed.
- The route stage takes three rounds of 10 to 13 minutes on 4 threads, mostly the detailed
  router's iterations over the whole die.
