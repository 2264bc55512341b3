Baltoro-PHS integration notes
=============================

The chip places two copies of ``baltoro_phs``, one for each 400G port. Each is a flat hard
block with an L-shaped outline whose missing northeast corner takes the packet buffer's
SRAM stack. This page lists what the block owner hands over and what the chip has to
provide around the block. The ports and their behaviour are specified in "Baltoro-PHS
interface", and the outline, pins and budgets are derived in "Baltoro-PHS plan".

Hand-off views
--------------

``make handoff`` writes the views from the final database to ``build/handoff``, and
``make signoff`` builds them after the GDS and adds the sign-off and audit reports of the
same run. Nothing in this list is committed, since every file is rebuilt from the RTL and
the scripts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content and use
   * - ``baltoro_phs.odb``, ``baltoro_phs.def``
     - routed database and its DEF, for the chip's placement and for any later ECO on the
       block
   * - ``baltoro_phs.gds``
     - layout, streamed by KLayout from the final DEF, fillers and taps included; the chip
       merges it in place of the abstract
   * - ``baltoro_phs.lef``
     - abstract with the pins, the M8 and M9 supply straps and the obstructions of every
       layer that the block uses; the chip's placer and router read it
   * - ``baltoro_phs.v``
     - final netlist with scan and the clock tree, without the physical cells; for chip
       timing, equivalence and gate-level simulation
   * - ``baltoro_phs_physical.v``
     - the same netlist with taps, fillers and decaps, for layout against schematic
   * - ``baltoro_phs_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final database; ASAP7 has one set of extraction rules, so the
       three files are the same extraction under each corner's name
   * - ``baltoro_phs_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode with its port budgets and clocks, one per corner
   * - ``baltoro_phs_func.sdc``, ``_shift.sdc``
     - constraints of the two modes as the timer resolved them at SS
   * - ``baltoro_phs_pin_order.txt``
     - every signal pin with its edge, layer, routing track and centre, in order along each edge
   * - ``baltoro_phs_spares.txt``
     - every spare cell with its cell, group, lower-left corner and orientation, for a
       metal-only change (see "Spare cells" below)
   * - ``baltoro_phs_scan_chains.txt``
     - the eight chains, each with its domain, scan-in and scan-out ports, length and flops in
       shift order
   * - ``reports/cell_audit.txt``
     - the cell-list audit of every netlist from synthesis to the routed database
   * - ``reports/signoff_report.json``
     - the sign-off report of the run, with its verdict, figures and every check's items

The views of release 1.4 are those that its release run wrote (commit 45c310f, record 28)
from ``build/flow/6_final.odb``, and a checkout of that commit rebuilds them. Release 1.4
keeps release 1.3's ports, pin order, outline, supplies and register map. Its RTL mends six
faults of release 1.3 ("Baltoro-PHS releases"), and its cells, placement, wiring and scan
chains are new, so its views replace release 1.3's in full, and the timing models and
parasitics must be read again at the chip level.

Each timing model is written in an OpenROAD session that has only its own corner loaded.
With several corners loaded, the fast model takes the slow clock-to-output and hides hold
misses at the chip level. The models are written without the SDC's driving cells, which
the timer would otherwise add into every input arc, so the chip's own drivers take their
place.

The project's SDC files state the port budgets against the mean clock arrival of the
block's registers, through a helper of the sign-off tool. The hand-off SDC files are the
same constraints as the timer resolved them on the routed tree, with each budget
referenced to one register's clock pin, so they read in any SDC timer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.20 ns (833 MHz)
     - every unit and register except the APB bus interface
   * - ``apb_clk``
     - 10.0 ns (100 MHz)
     - APB bus interface only; asynchronous to ``clk``

Each clock enters on its own pin and is buffered inside the block. The insertion delay of
each corner is in the timing models. Both clocks carry 36 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation in the block's own sign-off, and the chip should keep
the same figures at the boundary.

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each is synchronized
inside the block on its own clock. What a reset of one domain alone does at the ports:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Ports
   * - ``rst_n`` alone
     - ``in_ready``, ``cmp_ready`` and ``dsp_valid`` fall with the reset, before any clock
       edge, and stay low through the 128-cycle initialization sweep after it rises. An APB
       access during the reset or the sweep takes at most four ``apb_clk`` cycles, its
       setup phase included, ends with ``apb_pslverr`` and has no effect, except a
       ``STATUS`` read.
       An access in flight when the reset falls ends with ``apb_pslverr``, or normally with
       the answer that came before the reset. ``in_ready`` stays low after the sweep until
       software sets ``CTRL.enable``, and software polls ``STATUS.ready`` for the sweep's
       end.
   * - ``apb_rst_n`` alone
     - ``apb_pready`` is low during the reset and for four ``apb_clk`` edges after it.
       An access in flight is dropped on the bus. The ``clk`` domain keeps running, keeps
       its configuration and keeps moving descriptors and dispatches.

A pulse of any length resets its domain, whether or not the domain's clock runs while it
is low, so the chip may release both resets before its clocks start. No port accepts a
transfer while the logic behind it is in reset. In functional use the
chip holds ``test_mode`` and ``scan_en`` at 0. In scan shift both are 1, both resets are
held at 1 and both clock pins carry the 100 MHz shift clock.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, so the chip times
each interface against the clock at those registers and not at the clock pin. Every input
goes straight to a flop and every output comes straight from a flop, apart from the reset
gate on the ready and valid outputs.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Interface
     - Edge
     - Functional mode
   * - Descriptor input
     - west
     - ``in_valid`` and ``in_desc`` 540 ps input delay; ``in_ready`` 540 ps output delay
   * - Completion port
     - south
     - ``cmp_valid`` and ``cmp_event`` 600 ps input delay; ``cmp_ready`` 660 ps output delay
   * - Dispatch output
     - south
     - ``dsp_*`` outputs 660 ps output delay; ``dsp_ready`` 600 ps input delay
   * - APB4 target
     - north
     - 4.0 ns input and output delay on ``apb_clk``
   * - Test ports
     - north
     - shift mode only: 2.0 ns in and out on the shift clock; held in functional use

The block's sign-off assumes a ``BUFx2_ASAP7_75t_R`` driving each input
(``BUFx4_ASAP7_75t_R`` on clocks and resets), 5 fF on each west and north output and
10 fF on each south output, where the cluster fabric is farther away. Both resets are
bounded by one ``clk`` period from the pin.

Outline and pins
----------------

The die is the 188.352 by 134.460 um bounding box less the 75.168 by 60.480 um notch at
its northeast corner, 20,779.6 um2 in all. The outline is fixed. The block is placed
unrotated, so that the descriptor pins face the parser on the west, the completion and
dispatch pins face the cluster fabric on the south and the APB and test pins sit on the
north edge of the west arm. No pin stands on the two notch edges or on the east edge of
the south arm.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 28 40

   * - Edge
     - Layer
     - Pins
     - Span along the edge
     - Ports
   * - west
     - M4
     - 132
     - y 23.7 to 104.2 um
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_desc``
   * - south
     - M5
     - 323
     - x 3.7 to 125.4 um
     - ``cmp_*``, ``dsp_*``
   * - north
     - M5
     - 108
     - x 3.4 to 72.5 um
     - ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The order of the pins is fixed and given by ``baltoro_phs_pin_order.txt``, with the routing
track of each pin. The two copies of the block use the same order, so the parser and the
fabric connect to each copy alike.

Supplies
--------

``VDD`` and ``VSS`` are the M8 and M9 straps of the block's grid, 1.6 um wide at a pitch
of 10.8 um. M8 runs horizontally and M9 vertically. The chip's grid must land on the M9
straps at that pitch, since sign-off feeds the block there. Signals of the block use M1 to
M7 only, so the chip may route its own M8 and M9 over the block where they leave the
straps free.

The static drop inside the block, fed at its M9 straps, is stated with its run in the
README. The limit of 3% per rail covers the block and the chip's grid together, because
the two drops add, so the chip's grid gets what the block leaves. The block's figure rests
on 3 mW for each 1R1W macro and 4 mW for the handler table.

Scan and clock gating
---------------------

Every flop except the eight flops of the two reset synchronizers is a scan flop. There are eight
chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the ``clk`` flops and chain 7
the ``apb_clk`` flops, so each chain stays in one clock domain and needs no lockup latch.
The chip's scan fabric may treat the chains as independent. A bit that enters
``scan_in[i]`` comes out of ``scan_out[i]`` after as many shift edges as the chain has
flops, inverted once per flop. ``scan_out`` is 0 in functional use. The chains are
stitched again inside the clock-tree stage, so that neighbours in a chain share a leaf
clock net, and ``baltoro_phs_scan_chains.txt`` lists them as the final database has them.

Wide registers that load rarely (the dispatch queue entries, the input skid entries, the
release buffers) are clock-gated by ICG cells, and so is every macro clock pin, by the
enable of its own port. The test enable of every clock gate is ``scan_en``, so every gated
flop shifts and every macro is clocked in shift. The chip needs no control of its own for
the clock gates.

Cell list
---------

The block uses only the fab's yield-approved cells. A script removes the excluded cells
from the libraries before any tool reads them: every xp33 cell in every threshold voltage,
and every AOI, OAI, AO and OA cell with a three-input group. Clock nets carry only
buffers and inverters of x4 and up and the ICG. An audit script checks every netlist from
synthesis to the routed database, and its report is among the hand-off views. LVT is
unrestricted and SLVT is kept under 28% of the cells. A chip-level ECO on the block must
use the same list.

Spare cells
-----------

The base layers hold spare cells for a metal-only change of a few tens of gates, such as
a new register field, a compare, or a counter or state bit. They stand in groups over the
cell rows of both arms, about 24 um apart and closer over the context update, core
selector, dispatch and pending-store control, and none stands in a macro halo, a hold
channel or the notch. "Baltoro-PHS plan" gives the mix, the count and the largest
distance from any row to the nearest group of each kind. ``baltoro_phs_spares.txt``
lists them as the final database has them.

Each group ``gNN`` holds two inverters, two each of ``NAND2``, ``NOR2``, ``OAI21`` and
``XNOR2``, one each of ``AOI21``, ``OAI22``, ``AND2`` and ``OR2``, two scan flops
(``SDFHx1``), a ``BUFx4`` that may drive a clock branch, and a tie-high and a tie-low
cell. Every input of the group is on the net ``spare_gNN_low`` from its tie-low cell, and
every output is open. The gates, the buffer and the ties are marked dont_touch in the
database, so that no repair has sized or removed them. The two flops of a group are
clocked from the nearest leaf of the ungated ``clk`` tree, with ``D`` on ``spare_gNN_low``
and ``SE`` on the scan enable, and they are stitched into the ``clk`` chains like every
other flop. They are marked dont_touch once the tree and the chains are built, since the
tree builder stops on a dont_touch flop.

A change uses the spares as follows:

1. Pick the group nearest the logic to change from the list, and further groups beside it
   for a larger change.
2. In a script on ``baltoro_phs.odb``, take each used pin off ``spare_gNN_low``, connect
   it and the spare's output to the functional nets, and clear the spare's dont_touch.
   Keep the unused inputs of a used cell on the tie net.
3. A spare flop is already clocked and scanned. Move its ``D`` from the tie net to the new
   logic and take ``QN`` as its output, which keeps feeding the next flop's ``SI`` in the
   chain. A flop for ``apb_clk`` or behind a clock gate needs a new clock pin, which the
   change's ``[frozen]`` clock tree does not allow, so use ``clk`` flops with an enable.
4. Route the changed nets with every other wire held. The incremental router
   (``global_route -start_incremental``, ``detailed_route``) also moves neighbouring
   wires and clock trunks, and neither FIXED wires nor dont_touch stop it. The change
   stages therefore route the changed nets in a scratch session read from the DEF, in
   which every other net is a special net with its shapes as special wires, on M2 to M4
   only, write only their wiring into the changed database, and repair corner spacing
   against the held wires (``eco/route.tcl``, ``eco/splice.py``, ``eco/corner_stage.sh``).
   ``eco/eco.mk`` runs them for a change kept in ``eco/NAME`` with its patch, design file,
   change script and sign-off configuration. Then time, extract and sign off as for the
   block itself.

Only wiring changes. Every spare is already placed (status FIRM) and powered by the rails,
so the cells, their placement and the layers inside them stay as they are. Keep one spare
of each kind in every group where you can, so that the largest distance to a free spare
of each kind stays within the plan's bound for the next change. ``scripts/spare_check.py``
with the list of used spares as its third argument measures it.

Spilling off
------------

From release 1.2, ``THRESH.spill`` = 0 turns spilling off. Every payload and completion
then goes to the least-loaded core of its message's preferred cluster, however loaded,
and a dispatch decided for a core already at 63 counts in ``LOAD_ERR``. Values 1 to 63 and the reset value of 8
behave as before. Software that must run on releases 1.1 and earlier too must not write
0, since those releases spill every payload and completion at 0. A pick made while a
``THRESH`` write is in progress follows either the old or the new value, and every pick
after ``apb_pready`` follows the new one.

Release 1.2 made this change in metal only on release 1.1's routed database, with 41
spares and 76 nets routed again on M1 to M4. Its views were written by its release run
(commit f4abf09, record 20) from ``build/eco/spill_off/flow/6_final.odb``, and a checkout
of that commit rebuilds them. From release 1.3 the change is part of the RTL.

Estimates
---------

The SRAM macros have typical-only Liberty views. Every path through a macro is timed with
that view and a 10% derate at every corner, so those paths, the macros' share of the
block's power and the IR drop, which uses the assumed macro powers above, are estimates.
The timing models carry the same assumption.

Open items
----------

The README states whether the block is signed off and lists any item still open with its
figure, as ``signoff/pending`` does.
