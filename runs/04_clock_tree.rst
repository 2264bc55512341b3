Clock tree at 48 cores
======================

The tree uses only LVT buffers of x4 and up (``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12``,
root ``BUFx12``) with clock wires at the M5 values. The macro clock pins are taken off
``clk`` before the build and put back on the register tree after it, and the SDC is read
again with ``clock_tree_built`` set so that the port budgets count from the built tree.
Setup is repaired first and hold after it, with both SS and FF loaded.

First run
---------

Each macro clock pin was connected to the nearest leaf net of the ungated register tree.
The pending row's 16 clock pins mostly landed on the same few leaf nets, which then
drove up to 16 macro pins each and came out late::

   Clock clk
    287.64 source latency u_release.walk[50]$_DFFE_PP_/CLK ^
   -468.09 target latency u_pending.g_bank[4].u_ram.u_macro/rclk ^
   timing: tree ss setup -252.2 ps, TNS -2362.1 ps, hold -65.7 ps
   timing: tree ff setup 113.3 ps, TNS 0.0 ps, hold -85.0 ps
   [INFO RSZ-0046] Found 6451 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4708 hold buffers.

A macro clocked 180 ps after the registers that feed it needs that much more hold delay
on every input, and with a hold margin of 15 ps the repair added 4,708 buffers (+4.8% of
area, 54,173 cells). The stage then stopped before saving its database: the stage script
was edited while it ran, and OpenROAD reads a script as it goes.

Second run
----------

Each macro now gets its own clock buffer, a copy of the nearest leaf buffer, driven from
that leaf buffer's input and placed at the macro's clock pins, so it sees the same depth
of tree as the registers around it. The hold margin at this stage went from 15 to 10 ps,
because global routing repairs hold again with 10 ps on routed parasitics. The RTL had
also gained the clock gates of the lookup and the release buffer (record "Placement at
48 cores").

::

   clock: 25 macro clock pins on 13 macro clock buffers
    283.76 source latency pending_word[36]$_DFFE_PN_/CLK ^
   -382.99 target latency u_pending.g_bank[6].u_ram.u_macro/wclk ^
   timing: tree ss setup -268.0 ps, TNS -4780.1 ps, hold -24.0 ps
   timing: tree ff setup 114.3 ps, TNS 0.0 ps, hold -45.6 ps
   [INFO RSZ-0046] Found 4117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2835 hold buffers.
   timing: repaired ss setup -0.1 ps, TNS -0.1 ps, hold 11.2 ps
   timing: repaired ff setup 232.7 ps, TNS 0.0 ps, hold 7.8 ps

Of the hold misses before repair (slack below 0, without the margin), 1,277 were scan
inputs, 541 macro inputs and 147 functional D pins. The scan input misses are the
direct ``QN`` to ``SI`` links between neighbours on different leaf buffers, and they take
a buffer each in any case.

The setup miss of the tree (-268 ps) is at the enables of the clock gates. The tree
builder put the 16 clock gates on a tree of their own, clocked at about 150 ps, while the
registers that compute the enables are clocked at about 340 ps::

    341.96 source latency dsp_valid_q$_SDFFE_PP0P_/CLK ^
   -153.65 target latency u_dispatch.g_body[3].u_gate.u_cell/CLK ^
    224.30 setup skew

Setup repair closed it by sizing 105 cells of the enable logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Hold misses (with margin)
     - 6,451
     - 4,117
   * - Hold buffers
     - 4,708
     - 2,835
   * - Standard cells after the stage
     - 54,173
     - 51,597
   * - Standard-cell area
     -
     - 6,955.4 um2
   * - Setup, SS, after repair
     - +4.1 ps
     - -0.1 ps
   * - Hold, SS and FF, after repair
     - +16.8 and +5.1 ps
     - +11.2 and +7.8 ps

The clock nets pass the cell-list audit (1,403 clock nets traced, only ``BUFx8``,
``BUFx12`` and the clock gates on them). The macros are still about 100 ps later than
the earliest registers that write them, which the pending row's input hold buffers
show. The picture is the placed database after the stage.

.. image:: pictures/04_clock_tree.png
