Closing run
===========

This run is ``make signoff`` in a fresh clone at commit 4e732f8, on 8 threads: the flow
from an empty build folder to GDS and the hand-off views, every sign-off check
(``signoff run signoff/baltoro_phs.toml -j 8``), the own scripts on every netlist and on
the final database, the timing of the final database as the ECO rounds see it, the
four-state simulation and the scan shift simulation. It took 10,796 s (3 h 0 min), of which detailed
routing was 45 min and the ECO rounds 51 min, sign-off 28 min.

It closes the items that record "ECO with the slew trigger at 1% and a shift-mode round"
(run 12) left open. Each change was judged first at placement or after the tree, on
scratch builds of this session.

Free map
--------

Run 10's sign-off missed setup on the pending store's free map::

   fail setup/func/SS: -0.001626 ns, u_pending.found_entry[6]$_SDFF_PP0_/QN to u_pending.free_map[154]$_SDFF_PP1_/D

The searched group's index (``search_group``, which synthesis names ``found_entry``)
selected 32 of the 1,024 map bits, a priority encoder found the lowest, and the index was
decoded again and fanned out to every map flop through four levels of BUFx2. The RTL now
keeps the searched group also as a one-hot register, and each group finds its own lowest
free bit, so the clear is an AND in each group. The set path from the update stage, the
next worst path into the map at placement, now decodes the freed entries into registers
and sets them a cycle later. An entry freed a cycle late only reaches the pool a cycle
late. Two mutants survived the new map, and two bench cases were added that catch them
(the store filled three times over, and 512 messages releasing at once).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst path into the free map, SS
     - Before (RTL at 5bd3e74)
     - After
   * - After placement, ideal clocks
     - +8.6 ps, ``found_entry[6]`` to ``free_map[767]``
     - +42.1 ps, ``ending_handle`` to ``free_map[191]``
   * - After detailed routing, extracted
     - -40.7 ps (run 10)
     - +45.6 ps, ``ending_handle[4]`` to ``free_map[541]``

The placement figures come from two scratch builds of this session, the one before from
the committed RTL and the one after from the new RTL on the fixed outline. The worst
paths after detailed routing now end in the pool behind the search (-7.5 ps at
``u_pending.pool[10][5]``, -5.3 ps at ``reserve_ok``), which the first ECO round closed.

Four-state simulation
---------------------

The four-state simulation of the synthesized netlist showed ``dsp_core`` partly unknown
on both dispatches. The unknown was traced to one flop, ``u_core_select.cluster_sum[2][1]``
(in other builds ``core_load`` bits). Register arrays are mapped to flops word by word and
their reset is the innermost write mux, so Yosys kept a plain enable flop, and abc folded
the reset into the increment as ``s & !s``. That is 0 in silicon and X in simulation, and
reset never cleared the flop there. Giving that one flop a known value during reset made
the netlist match the RTL. Synthesis now finds every flop whose next state is constant
while a reset is held and puts an AND2 or OR2 cell in front of it, out of abc's reach
(+266 cells, the flop names and count unchanged). The check now fails on an unknown
``dsp_core`` while ``dsp_valid`` is 1, and a second bad case shows that.

Clock slew
----------

The clock pin over the limit in runs 10 to 12, ``u_dispatch.g_body[1].entry[9]``, sat on a
level-2 net of the gated dispatch-slot tree, 64 by 51 um, that drove eight leaf buffers,
one flop and an INVx13 dummy load from a BUFx12 at the sub-region's branch point. The next
worst pins, on the descriptor skid's tree, were flops in the pending row's channels 50 um
from their leaf buffer. The tree is now built without dummy loads (they also put an INVx2
on clock nets), and once after the build each net whose registers read over 55 ps at SS
is split at its median into two halves, each behind a BUFx8 at its centre. A first version
that repeated the split stacked nine buffers on one branch (hold -32.5 ps at FF after the
repair) and was dropped.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Worst clock-pin slew at TT, estimated after the tree
     - Pin
     - Slew
   * - Before (scratch tree of this session, stock settings)
     - ``u_dispatch.g_body[1].entry[9]``
     - 86.7 ps
   * - Without dummy loads
     - the same
     - 83.3 ps
   * - Split once, both halves buffered (24 buffers in this run)
     - ``u_lookup.u_desc_skid.entry_second[60]``
     - 46.4 ps

Sign-off of the closing run reads 30.2 ps as the worst clock-pin slew at TT
(``u_release.buffer[124]``, none of 8,962 pins over 60 ps), with a latency of 314 ps and a
skew of 44 ps at SS, and port registers within 17 ps of the mean in every mode and corner.

Hold
----

Run 12's sign-off read hold up to 6.8 ps worse than the last ECO round on the same
database. The ECO rounds now time SS, TT and FF and keep 10 ps of hold, as global route
does. A first start of this run with 20 ps at global route stopped there: 4,211
endpoints fell under the margin, and the hold repair ran for over 20 minutes on one thread
without a second progress line. The rounds' own figures beside sign-off's on the final
database:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 12 24

   * - Mode
     - Corner
     - ECO's timing
     - Sign-off
     - Gap
     - Sign-off's worst endpoint
   * - func
     - SS
     - +14.1 ps
     - +8.9 ps
     - 5.2 ps
     - ``cmp_event[2]`` to the event skid
   * - func
     - TT
     - +13.2 ps
     - +8.3 ps
     - 4.9 ps
     - ``in_desc[26]`` to the descriptor skid
   * - func
     - FF
     - +10.0 ps
     - +6.0 ps
     - 4.0 ps
     - the same
   * - shift
     - SS
     - +14.1 ps
     - +8.9 ps
     - 5.2 ps
     - ``cmp_event[2]`` to the event skid
   * - shift
     - TT
     - +13.2 ps
     - +8.3 ps
     - 4.9 ps
     - ``in_desc[26]`` to the descriptor skid
   * - shift
     - FF
     - +10.0 ps
     - +6.0 ps
     - 4.0 ps
     - the same

The ECO's figures come from ``make final-timing`` (SS, TT and FF in one session, the final
extraction, ``scan_en`` left free, so the shift mode also times the functional paths), and
sign-off's from its own slack check, one corner at a time. The gap is 4 to 5 ps in every
mode and corner, and sign-off's worst endpoints are all input ports into the skid
registers. The 10 ps margin covered it with at least 6 ps to spare. Why the two timers
differ on these input paths was not traced.

Outline
-------

The floorplan derived the die from the cell area on every run, so the new RTL grew it to
189.648 by 135.540 um, over the locked ``die_area_um2`` of 25,326 um2. The width is now a
setting, fixed at RTL freeze, and the L holds the cells at 53.8%.

Flow
----

::

   outline: core L 20087.0 um2, cells after scan 5882.2 um2, macros 4926.9 um2, utilization 53.8%
   clock: 24 buffers on clock nets whose registers saw over 55 ps of slew
   [INFO RSZ-0032] Inserted 802 hold buffers.
   timing: repaired ss setup -13.9 ps, TNS -32.0 ps, hold 11.2 ps          (clock tree)
   timing: routed_estimate ss setup -106.3 ps, TNS -13685.3 ps, hold 4.2 ps
   timing: repaired ss setup 35.1 ps, TNS 0.0 ps, hold 11.4 ps             (global route)
   route: 0 violations after detailed routing                             (2,721 s)
   timing: 5_2_detail_route func ss setup -7.5 ps, TNS -37.0 ps, hold 11.9 ps
   timing: 5_2_detail_route func ff setup 243.2 ps, TNS 0.0 ps, hold 3.4 ps
   eco: setup -7.5 ps, hold 3.4 ps, slew 12 pins over and -61.1% worst margin before the repair; 385 nets routed again
   eco: setup 28.7 ps, hold 5.1 ps, slew 0 pins over and 1.7% worst margin before the repair; 12 nets routed again
   eco: setup 971.2 ps, hold -16.6 ps, slew 0 pins over and 5.4% worst margin before the repair; 4 nets routed again
   timing: final ss setup 28.7 ps, TNS 0.0 ps, hold 14.1 ps
   timing: final ff setup 243.4 ps, TNS 0.0 ps, hold 10.0 ps

Against run 10, the last clean run, the estimate at global route improved from -169.2 ps
to -106.3 ps and detailed routing from -40.7 ps to -7.5 ps.

Sign-off
--------

Every check passed except three that failed only on stale rows of signoff/pending, which
named the misses of run 12 that this run closed, and the record check, whose figures moved
with the changes above::

   FAIL  slack        fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
   FAIL  clocks       fail pending/slew/func/TT: nothing fails under the pending row ...: remove the row
   OPEN  record       fail wire_length_um: 4.4046e+05, recorded as 4.0706e+05 (within 8.14e+03)
   figures: synth_cells=41515 placed_cells=49658 power_mw=114.75 setup_slack_ns=0.028701 hold_slack_ns=0.005964
   SIGNOFF FAIL baltoro_phs (not signed off): 26 passed; failed: slack, clocks; open: record

The pending rows were removed, and sign-off ran again on the same build with ``--record``
(``-j 12``), which wrote runs/signoff.csv:

::

   PASS  slack        45 of 45 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 856 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS baltoro_phs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checkout then differed from commit 4e732f8 only in signoff/pending and
runs/signoff.csv, which the record commit carries. The full verdict lines of both sign-off
runs and the audit are in runs/13_reports.txt.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - This run
   * - Setup, worst of both modes, SS
     - +7.0 ps
     - +28.7 ps (a pending macro read to macro address)
   * - Hold, worst of both modes and corners
     - -1.8 ps
     - +6.0 ps (``in_desc[26]`` at FF)
   * - Clock-pin slew at TT
     - 74.7 ps
     - 30.2 ps
   * - Clock latency, skew at SS
     -
     - 314 ps, 44 ps
   * - Static IR drop, VDD and VSS
     - 1.88%, 1.77%
     - 1.88%, 1.64%
   * - Synthesized, placed cells
     - 40,033, 49,663
     - 41,528, 49,658
   * - SLVT share
     - 2.1%
     - 1.4% (716 cells)
   * - Wire length
     - 422,620 um
     - 440,457 um
   * - Power of the workload
     - 115.7 mW
     - 114.8 mW

Own checks in the same run: the cell-list audit passes on all eleven netlists from
synthesis to the final one, the SLVT share is 1.4%, the floorplan and scan rules pass on
the final database, every own check fails on its bad input, the four-state simulation
passes on the RTL and the synthesized netlist, and the scan shift simulation passes all
eight chains of the final netlist. The four-state simulation was also run by hand on the
final netlist without its physical cells (``build/handoff/baltoro_phs.v``) and passed.
The lock check passed, since the clone stood beside the locked limits. The DRC deck ran on
54 of the die's 266 windows, as the check draws them, and its notes list 37,851 markers in
16 rules that stock blocks break too. The macros have typical-only views, so paths through
them, their power and the IR drop are estimates.

.. image:: pictures/13_final.png
