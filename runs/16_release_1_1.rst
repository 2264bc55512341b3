Release 1.1: spare cells
========================

This run is ``make signoff`` in a fresh clone at commit 562c54e, beside the locked limits,
on 8 threads: the flow from an empty build folder with the spare stage, GDS and hand-off
views, every sign-off check, the own scripts on every netlist and on the final database
(the spare check and the extended cell-list audit among them), the final timing as the
ECO rounds see it, the pictures, the four-state simulation of the synthesized and the
final netlist, and the scan shift simulation of the final netlist. It took 10,409 s
(2 h 53 min) and exited 0. Sign-off gave SIGNOFF PASS with 29 checks passed, the record
check among them (18 of 18 figures within 2% of release 1.0's recorded ones), and nothing
in the clone changed between the start of the run and its verdict.

::

   spares: 36 groups, 22 of them in 13 squares with many control registers, 684 cells, 73.5 um2
   route: 0 violations after detailed routing                             (2,548 s)
   eco: setup 2.2 ps, hold 0.3 ps, slew 39 pins over and -42.3% worst margin before the repair; 261 nets routed again
   eco: setup 20.7 ps, hold 4.3 ps, slew 0 pins over and 5.4% worst margin before the repair; 8 nets routed again
   eco: setup 982.7 ps, hold -24.5 ps, slew 0 pins over and 5.4% worst margin before the repair; 8 nets routed again
   timing: final ss setup 20.7 ps, TNS 0.0 ps, hold 12.6 ps
   timing: final ff setup 243.4 ps, TNS 0.0 ps, hold 10.0 ps
   spare check: pass
   SIGNOFF PASS baltoro_phs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first ECO round now starts from a hold of 0.3 ps at FF where release 1.0's started
from 3.4 ps, because it reads the extraction before the SDC and so times the input ports
as sign-off does (record 15). Detailed routing itself came out 9.7 ps better in setup
than in release 1.0 (+2.2 against -7.5 ps).

What the spares cost
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Spares alone
   * - Placed cells (sign-off placement)
     - 49,658
     - 50,320
     - 684
   * - Placed cells without the spares
     - 49,658
     - 49,636
     -
   * - Cell area
     - 6,884.9 um2
     - 6,956.7 um2
     - 73.5 um2
   * - Utilization of the L core (sign-off's cell area and the macros over 20,087 um2)
     - 58.8%
     - 59.2%
     - 0.37 points
   * - Leakage at TT
     - not recorded
     - 1.736 mW (sign-off power)
     - 0.61 uW
   * - Setup at SS, worst of both modes
     - +28.7 ps
     - +20.7 ps
     -
   * - Hold, worst of every mode and corner
     - +6.0 ps (``in_desc[26]`` at FF)
     - +10.0 ps (``core_load`` scan-in at FF)
     -
   * - Power of the workload at TT
     - 114.8 mW
     - 114.8 mW
     -
   * - Wire length
     - 440,457 um
     - 440,715 um
     -

The spares' leakage comes from OpenSTA's ``report_power`` on the 684 spare instances of
the final database with the TT libraries and no activity, so it takes each cell's leakage
at the timer's default input states rather than with the tied inputs. The functional
estimate of about 48,000 placed cells does not count the spares, so the placed-cell
figure to hold against it is 49,636. The worst setup path now runs from the read data of
one pending macro to the read address of another (+20.7 ps), and setup keeps 8 ps less
than in release 1.0. The spares sit in gaps of the legal placement and move no
functional cell, and the ECO rounds now also time the ports differently, so this run
alone cannot say how much of the 8 ps each change takes.

Hold at the input ports
-----------------------

The flow's timer now reads what sign-off reads. ``make final-timing`` (SS, TT and FF in one
session, as the ECO rounds time) beside sign-off's slack check (one corner a session):

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Corner, func
     - Release 1.0 gap
     - Flow, 1.1
     - Sign-off, 1.1
     - Gap, 1.1
   * - SS
     - 5.2 ps
     - +12.6 ps
     - +10.8 ps
     - 1.8 ps, ``cmp_event[2]`` to the event skid
   * - TT
     - 4.9 ps
     - +15.1 ps
     - +15.1 ps
     - 0.0 ps, a dispatch scan-in
   * - FF
     - 4.0 ps
     - +10.0 ps
     - +10.0 ps
     - 0.0 ps, a core-load scan-in

The shift mode reads the same figures. The 1.8 ps left at SS is on the same endpoint in
both timers and comes from the flow picking the budgets' reference register with three
corners loaded, where sign-off loads one. Sign-off's worst hold at FF and TT is now an
internal scan path at the ECO's 10 ps margin, no longer an input port.

Other figures
-------------

Clock-pin slew at TT is 28.3 ps (``u_release.buffer[124]``, none of 8,962 pins over
60 ps). Port registers lie within 17.4 ps of the mean arrival at SS, 12.3 ps at TT and
9.3 ps at FF in the functional mode. Static IR drop is 1.88% on VDD and 1.64% on VSS,
both at the pending row. The RTL comparison proves 29,358 of 29,359 points and rests one
(``u_release.closing[62]``) on 64 random runs of 20,000 cycles, as in release 1.0. The
DRC deck ran on 54 of the die's 266 windows and lists 38,011 markers in 16 rules that
stock blocks break too. SLVT is 623 of 50,320 cells (1.2%).

Own checks in the same run: the cell-list audit, now with every cell on a clock net,
passes on all twelve netlists from synthesis to the final one, and no load-only cell
stands on a clock net. The floorplan and scan rules pass on the final database and list
the 72 spare flops outside the chains. The spare check passes with every spare as
listed and the distances of the plan. Every own check fails on its bad input, the
four-state simulation passes on the RTL, the synthesized and the final netlist, and the
scan shift simulation passes all eight chains of the final netlist. The macros have
typical-only views, so paths through them, their power and the IR drop are estimates.

After the verdict, ``signoff run --record`` on the same build wrote release 1.1's figures
into runs/signoff.csv, so that later runs are held to them.

.. image:: pictures/16_routed.png

.. image:: pictures/16_congestion_global_route.png
