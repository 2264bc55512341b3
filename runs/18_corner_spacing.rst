Release 1.2 change: the corner-spacing misses, their cause and their repair
==========================================================================

Record 17 left the release 1.2 change failing sign-off's routing check on 40 corner-spacing
misses (11 on M2, 29 on M3) and its drc check on 23 corner-to-corner markers (M2.S.6 and
M3.S.6) at the same places, each between a wire that the change routed again and a held
wire of release 1.1. These runs found the cause, repaired the misses and signed the change
off again. They ran in the development build folder, on release 1.1's database and the
change's database of record 17 (start DEF ``9ad47ead...``), and not from a clean clone.
The diagnostic scripts are committed beside the change in ``eco/spill_off``
(``corner_probe.tcl``, ``corner_context.tcl``, ``probe_procs.tcl``, ``ops_compare.py``);
they are not part of the build.

The rule
--------

The kit's technology LEF gives M2 and M3 ``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING
0.02``. Wires on neighbouring tracks stand 18 nm apart (pitch 36 nm, width 18 nm), so two
line ends on neighbouring tracks must either overlap along the track, where the 18 nm
parallel spacing applies, or stand at least 8.7 nm apart along it. The DRC deck's M2.S.6 and
M3.S.6 check the same corner-to-corner distance of 20 nm, except where the facing edges are
36 nm or longer.

At the first of the places that sign-off listed, ``_04029_`` (held) against
``spare_g32_low`` (changed) at 41.856, 114.651 um, ``corner_probe.tcl`` read these M2
shapes from the changed database (um)::

   _04029_        via VIA23   41.827 114.624  41.855 114.642
   spare_g32_low  patch       41.858 114.660  41.863 114.678
   spare_g32_low  via VIA12   41.863 114.660  41.891 114.678

The router's 5 nm patch on the end of ``spare_g32_low``'s VIA12 enclosure ends 3 nm along
the track from the held via's corner, one track up: 18.2 nm corner to corner. The other four
places read (``_23760_`` against ``_23883_``, ``_00141_`` against ``_00011_``,
``clknet_3_1__leaf_apb_clk`` against ``u_core_select.spill_enable``, ``_35941_`` against
``_17759_``) showed the same pattern: a patch of the router on the changed net (5 nm on M2,
17 to 20 nm on M3) that stops short of, or exactly level with, the held wire's end on the
next track.

Cause
-----

The three questions, each with what was run:

1. **Are the held shapes in the scratch session those of release 1.1?** Yes. The probe
   read each held partner's shapes at the five places from release 1.1's database and
   from the changed one, and they are equal rectangle for rectangle (``_04029_``: two
   segments and three VIA23 on M2 near the place, the same in both). The route stage
   turns each held wire into special wiring from the same path shapes, patches and vias,
   one box for each; the boxes were not compared with the wires after the conversion.
   ``corner_context.tcl`` below converts them the same way.
   The splice's own comparison (50,910 other nets word for word, 86,468 shapes above M4)
   had shown before that the held nets come back unchanged.
2. **Does the detailed router judge corner spacing against special wiring?** No.
   ``corner_context.tcl`` ran the router's checker (``check_drc``) over the changed area
   of record 17's final database (2.6 to 66.5 um by 77.4 to 132.7 um, gcell step
   1.871 um) twice, each in a session of its own:

   .. list-table::
      :header-rows: 1
      :widths: 50 25 25

      * - Held nets as
        - Markers
        - Corner spacing
      * - regular wiring, as sign-off reads them
        - 58
        - 40
      * - special wiring, as the route stage holds them (50,902 nets)
        - 0
        - 0

   The 40 corner-spacing markers are sign-off's 40, place for place. The other 18 are
   single-net markers on held nets on the tile edges of that grid, which sign-off's
   tiling does not report. With the held nets as special wiring the checker reports
   nothing, neither corner spacing nor any other spacing rule, so the scratch router,
   which ran the same checker in its iterations, had nothing to repair. It does see
   shorts against special wiring: record 17's earlier rounds ended on shorts against held
   wires.
3. **Does the splice write exactly what the router made?** Yes. ``ops_compare.py``
   decoded every changed net's wire in the spliced database and in the final one and
   compared the opcodes with those that the route stage wrote from the router's database
   (``route_wiring.json``)::

      ops_compare: 76 nets equal, 0 differ

Two further findings of the probe, written down because they cost time:

- A second ``check_drc`` in the same session reuses the first one's view of the design. A
  first trial converted the held partners to special wiring after a check and checked
  again; it reported the same markers, which at first read as the checker judging
  special wiring. The context experiment above runs each case in a session of its own.
- A trial round of the route stage that ran the checker on its own result, in the routing
  session and again in a new session on the scratch database, found no corner spacing
  (held nets special) and five single-net markers on ``spare_g32_low``'s M3 at a tile edge
  of the scratch session's 0.57 um gcell grid, which the final database does not have.
  That check was therefore not kept in the route stage.

Fix
---

Three fixes were weighed against the cause:

- Held shapes with their true extents: they already have them (question 1).
- Releasing each miss's held partner: 32 of the 40 partners are routed on M4 and below
  and could be released, but eight are not: six nets that reach M5 or M6
  (``_18468_``, ``_19097_``, ``_24024_``, ``ht_wr_data[143]``, ``_00539_``, ``_15210_``)
  and two clock nets. And the router, still blind to corner spacing against the wires
  that stay held, can make new misses beside the released nets' new routes. Not run.
- A spacing rule on the changed nets: the router judges no spacing rule against special
  wiring (question 2), so a rule on the changed nets would not be judged there either.
  Not run.

What the cause supports is judging the route where every net is regular wiring, as sign-off
reads it, and repairing there. The route stage stays as in record 17 (three rounds, the
same 76 nets and 1,408 um). After the splice, a new stage ``9_4_eco_corner``
(``eco/spill_off/corner_stage.sh``) does this:

- ``route_check.tcl`` runs the router's checker on the spliced database over the changed
  nets' wiring grown by 1 um, in a session of its own, at two gcell steps (1.8 and 2.4 um).
  A marker counts only if both runs report it; one that only one tiling reports sits on
  that tiling's tile edge.
- ``corner_fix.py`` takes every counted marker that names a changed or released net. A
  marker of another kind fails the stage. For a corner-spacing marker it finds the pair of
  rectangles, one of each net, whose corner-to-corner gap is the marker's box, and gives
  the changed net's shape a patch that carries its end along its own track 1 nm past the
  held wire's end. The two then run side by side at 18 nm, where corner spacing no longer
  applies. The patch is a path of its own on the net's wire, a point and a rectangle, as the
  router writes its own patches. Held wires are not touched.
- The patched database is checked again, up to four checks in all. The stage writes
  ``5_4_fill.odb`` only when a check counts no marker on a changed net.

On the change's database it ran once and passed on its second check (101 s)::

   route_check: 76 nets, box 2.595 77.403 66.549 132.729 um, gcell step 1.8 um: 45 markers
   route_check: 76 nets, box 2.595 77.403 66.549 132.729 um, gcell step 2.4 um: 59 markers
   corner_fix: 40 markers in both checks, 40 on the changed nets; 24 reported at one gcell step only (tile edges), not counted
   corner_fix: 38 patches on 24 changed nets written to build/eco/spill_off/corner/pass_1.odb
   route_check: 76 nets, box 2.595 77.403 66.549 132.729 um, gcell step 1.8 um: 5 markers
   route_check: 76 nets, box 2.595 77.403 66.549 132.729 um, gcell step 2.4 um: 19 markers
   corner_fix: 0 markers in both checks, 0 on the changed nets; 24 reported at one gcell step only (tile edges), not counted
   corner_stage: build/eco/spill_off/corner/pass_1.odb passes the check after 1 repair passes; written as build/eco/spill_off/flow/5_4_fill.odb

The 40 markers gave 38 patches (two pairs of markers share a corner of the changed net:
``_23883_`` against ``_23760_`` and ``_23885_``, and
``u_core_select.g_rank[5].half[32]`` against ``_19553_`` and ``_24024_``), 10 on M2 and
28 on M3, on 24 of the 76 nets. The 24 one-tiling markers before and after are single-net
markers on held nets (M4 at x = 65.0 um, M3 at x = 35.6 um) on tile edges. The patches are
1 to 9 nm long along the track (4 nm on M2; 1 to 4 nm on M3 but one of 9 nm); they add no net, cell or layer, and M5 and above stay
as they were. ``corner_context.tcl`` on the repaired database, every net regular, gcell step
1.871 um, reported 18 markers, none of them corner spacing: the 18 tile-edge markers on held
nets of the run before the repair.

CI runs the stage's cases (``tests/cases/corner_bad_inputs.py``) on a two-net database
drawn on the kit's technology: a corner 3 nm short along the track, which the checker finds
and the stage patches and passes; a clean case; a marker at one tiling only; a report line
that the reader does not know; a marker kind the stage does not repair; a marker that
matches no corner; a box before its type; and a check on a net that is not in the
database. Each must end with the exit status and the line that the case names.

Sign-off before and after
-------------------------

The judging run, ``signoff run signoff/baltoro_phs_spill_off.toml --only routing,drc,frozen
-j 6 --out build/eco/spill_off/signoff_rdf`` on the repaired database at commit 639aac1,
with the two pending rows still listed::

   PASS  frozen       17 of 17 items passed, 220 s
   FAIL  routing      6 of 7 items passed, 443 s
           fail pending/*: nothing fails under the pending row baltoro_phs_spill_off:routing: remove the row
   FAIL  drc          3 of 4 items passed, 923 s
           fail pending/*: nothing fails under the pending row baltoro_phs_spill_off:drc: remove the row

Both rows were then removed (commit ae50e86), and the full run with ``--record`` at that
commit, ``signoff run signoff/baltoro_phs_spill_off.toml -j 8 --record --out
build/eco/spill_off/signoff_full`` (1,122 s), signed the change off::

   PASS  frozen       17 of 17 items passed, 287 s
   PASS  routing      6 of 6 items passed, 813 s
   PASS  drc          3 of 3 items passed, 1069 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6956.7 wire_length_um=4.4183e+05 power_mw=114.76 setup_slack_ns=0.020736 hold_slack_ns=0.010007 ... eco_nets_rerouted=76
   SIGNOFF PASS baltoro_phs_spill_off: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The change's sign-off, record 17 against record 18
   :header-rows: 1
   :widths: 28 36 36

   * - Check or figure
     - Record 17
     - Record 18
   * - Verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 29 passed
   * - routing
     - FAIL, 40 corner-spacing misses (M2 11, M3 29)
     - PASS, 6 of 6
   * - drc
     - FAIL, 23 markers (M2.S.6 5, M3.S.6 18)
     - PASS, 3 of 3
   * - frozen
     - PASS, 17 of 17
     - PASS, 17 of 17
   * - equiv, gatesim, size
     - did not run (netlist path), then passed in a run of their own
     - PASS in the full run
   * - Setup and hold at the worst corner
     - +20.7 ps, +10.0 ps
     - +20.7 ps, +10.0 ps
   * - Nets routed again
     - 76, 1,408 um
     - 76, 1,408 um, 38 patches on 24 of them
   * - Wire length of the block
     - 441,832 um
     - 441,832 um

The record run wrote the 17 rows of ``baltoro_phs_spill_off`` in runs/signoff.csv again,
now from a passing run. Their values equal record 17's to the digits stored (the patches
add under 0.2 um of wire), so the file is byte for byte as committed before and there was
no row to commit.

Own scripts on the repaired database, all passing (``make eco-checks eco-final-timing
eco-handoff`` and the two simulations as ``make signoff-spill-off`` runs them): the
cell-list audit of the three netlists; SLVT 623 of 50,320 cells (1.2%); the floorplan and
scan rules; the spare check with the used list; final timing in both modes (func SS +20.7
ps setup, FF +10.0 ps hold; shift SS +982.7 ps setup), gate slack at the sixteen D pins as
in record 17 (206.3 to 397.9 ps); the four-state simulation (6 of 6); the scan shift
through the eight chains. The picture of the changed area below was drawn from this
database; the release run draws it again.

``make signoff-spill-off``, the half of ``make signoff`` that follows release 1.1's build,
then ran as committed at commit 4a04dc5 in the same build folder (2,042 s). Every change
stage was up to date but the resynthesis, which ran again and gave the same netlist. It ran
the hand-off views, sign-off, own checks, final timing, picture, four-state and scan
simulations and the mutant script, and ended with exit status 0::

   SIGNOFF PASS baltoro_phs_spill_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   xcheck: 6 passed, 0 failed
   scan: 8 passed, 0 failed
   mutants: PASS, the clean copy passes and all 10 mutants are caught

The record check there compared the run with the rows written above, all within their
bounds.

.. image:: pictures/18_changed_area.png

What failed or went unchecked
-----------------------------

- Release 1.2 is not released: the clean ``make signoff`` from a clone at a commit holding
  these rows has not been run. Its second half, ``make signoff-spill-off``, ran as
  committed in the development build; its first half (release 1.1 from an empty build) and
  the two halves side by side have not run since record 16.
- The repair is made after the router, on shapes the router did not judge, and the
  acceptance is the router's own checker on the whole changed area with every net regular,
  then sign-off. The router's blindness to spacing against special wiring stays: any later
  change routed by the held-net method needs this stage.
- The context experiment was run on one tiling (gcell step 1.871 um) and on record 17's
  database only.
- Releasing the held partners and a spacing rule on the changed nets were not run; the
  reasons above are drawn from the cause, not from trials.
- ``ops_compare.py`` was seen to fail once on a bad input: with one patch offset of
  ``_00009_`` moved by 1 nm in a copy of ``route_wiring.json`` it reported that net as
  differing and exited 1.
- The route stage still takes three rounds of 10 to 13 minutes on 4 threads.
