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
``make flow-signoff`` builds them after the GDS. Nothing in this list is committed, since
every file is rebuilt from the RTL and the scripts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``baltoro_phs.gds``
     - layout, streamed by KLayout from the final DEF, fill and taps included
   * - ``baltoro_phs.lef``
     - abstract with the pins, the M8 and M9 supply straps and the obstructions of
       every layer that the block uses
   * - ``baltoro_phs.v``
     - final netlist, scan and clock tree included
   * - ``baltoro_phs.spef``
     - parasitics extracted from the final database with the kit's rules
   * - ``baltoro_phs_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode, one per corner
   * - ``baltoro_phs_func.sdc``, ``_shift.sdc``
     - constraints of the two modes as the timer wrote them at SS
   * - ``baltoro_phs_pin_order.txt``
     - every signal pin with its edge, layer and centre, in order along each edge
   * - ``baltoro_phs_scan_chains.txt``
     - the eight chains, each with its domain, ports, length and flops in shift order

Each timing model is written in an OpenROAD session that has only its own corner loaded.
With several corners loaded, the fast model takes the slow clock-to-output and hides hold
misses at the chip level. The models are written without the SDC's driving cells, which
the timer would otherwise add into every input arc, so the chip's own drivers take their
place.

The project's SDC files state the port budgets against the mean clock arrival of the
block's registers, through a helper of the sign-off tool. The hand-off SDC files are the
same constraints as the timer resolved them on the routed tree, with each budget
referenced to one register's clock pin, so they read in any SDC timer.

Outline and pins
----------------

The die is the 188.352 by 134.460 um bounding box less the 75.168 by 60.480 um notch at
its northeast corner, 20,779.6 um2 in all. The block is placed unrotated, so that the
descriptor pins face the parser on the west, the completion and dispatch pins face the
cluster fabric on the south and the APB pins sit on the north edge of the west arm. No
pin stands on the two notch edges or on the east edge of the south arm.

Pins are on M4 on the west edge and on M5 on the north and south edges. Their order is
fixed and given by ``baltoro_phs_pin_order.txt``. The two copies of the block use the
same order, so the parser and the fabric connect to each copy alike.

Supplies
--------

``VDD`` and ``VSS`` are the M8 and M9 straps of the block's grid, 1.6 um wide at a pitch
of 10.8 um. M8 runs horizontally and M9 vertically. The chip's grid must land on the M9
straps, since sign-off feeds the block there. Signals of the block use M1 to M7 only, so
the chip may route its own M8 and M9 over the block where they leave the straps free.

The static drop inside the block, fed at its M9 straps, is stated with its run in the
README. The limit of 3% per rail covers the block and the chip's grid together, so the
chip's grid gets what the block leaves.

Clocks, resets and modes
------------------------

``clk`` runs at 833 MHz and ``apb_clk`` at 100 MHz, and the two are asynchronous. Each
clock enters on its own pin and is buffered inside the block; the models give the
insertion delay of each corner. ``rst_n`` and ``apb_rst_n`` are asynchronous, active
low and synchronized inside the block, each on its own clock. A reset of one domain alone
leaves the other domain running, as "Baltoro-PHS interface" describes under Resets.

In functional use the chip holds ``test_mode`` and ``scan_en`` at 0. In scan shift both
are 1, both resets are held at 1 and both clock pins carry the 100 MHz shift clock. Each
chain stays in one clock domain, so the chip's scan fabric may treat the chains as
independent. A bit that enters ``scan_in[i]`` comes out of ``scan_out[i]`` after as many
shift edges as the chain has flops, inverted once per flop.

Open items
----------

The block is not signed off until sign-off gives SIGNOFF PASS. The items still open are
listed with their figures in ``signoff/pending`` and in the README.
