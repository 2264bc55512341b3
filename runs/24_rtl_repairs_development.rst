RTL repairs: the development layout
===================================

Four RTL faults against "Baltoro-PHS interface" were mended, each with a bench case that
fails on the RTL of df2fb4a (release 1.3's RTL) and passes after the mend:

- A descriptor that had waited ``THRESH.age`` cycles passed every event, and at age 0
  that was always, so a reused ID's header could enter ahead of the handler-done that
  freed its context. A descriptor now needs ``THRESH.age`` cycles at the head and at least
  two, which lets both entries of the event register go first.
- A fetch slot carries no message ID, so the same-message tests of the two slots behind
  it compared with 0. They now take the tag of the context word that the fetch read.
- A reset pulse with no clock edge inside, or a release with the clocks stopped, opened
  the ready and valid gates two edges before the synchronous reset had cleared their
  flops. The gates now also wait for the retimed reset.
- The APB verdict and read data were cleared by the synchronous reset while the APB side
  could already hold the acknowledge. They now have no reset.

The block was then laid out again in a development build (a clone of 699cea9, RTL of
2325a82, 8 threads, with the bench cases being written beside it), and signed off without
the lock, which that build's folder could not see.

First try: the shift hold stage stopped
---------------------------------------

The flow stopped at 4_2_shift_hold::

   timing: shift ss setup 1021.5 ps, TNS 0.0 ps, hold -210.2 ps
   [INFO RSZ-0046] Found 973 endpoints with hold violations.
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input1005/Y'.

``input1005`` is the ``scan_en`` input buffer. In ``shift`` the scan-enable pins of the
counter registers see ``scan_en`` about 210 ps before their clock, and the new RTL moved
the spare groups (41 groups and 779 cells, against 36 and 684), so that one spare flop's
SE pin now sits on the same net. The spares are ``dont_touch`` from the clock-tree stage
on, and repair_timing cannot put a buffer in front of a ``dont_touch`` cell. The stage now
releases the spares for the hold repair and holds them again after it (699cea9). A session
on 4_1_cts.odb showed the result before the run: 106 hold buffers, hold +10.0 ps, no spare
cell changed.

Second try: to GDS and sign-off
-------------------------------

The flow ran from the empty build to GDS in 6,826 s of stage time, slowed by the bench
work beside it. Timing after the global route repair was +30.0 ps at SS; the recovery on
the routed database left -26.8 ps, and the first ECO round brought it to +3.0 ps and the
final database to +19.1 ps.

::

   timing: final func ss setup 19.1 ps, TNS 0.0 ps, hold 32.6 ps
   timing: final func ff setup 216.6 ps, TNS 0.0 ps, hold 10.3 ps
   FAIL  record       17 of 18 items passed, 0 s
   SIGNOFF FAIL baltoro_phs (not signed off): 27 passed; failed: record

Every check but the record passed. The wire length was 421,084 um against release 1.3's
row of 402,098 um (+4.7%, outside 2%). The 95 extra spare cells, which are scanned and on
leaf clock nets, and a new placement account for it; every other figure was within 2%. A
sign-off with ``--record`` on the same database then passed (27 passed) and wrote the new
rows to runs/signoff.csv.

The own scripts found one fault: the four-state simulation could not compile the RTL,
because Icarus does not elaborate a bit-select of a struct member by a loop index, which
the fetch's tag used. The tag is now taken from the whole way word, picked by a plain
vector (57c680a). That changes the synthesized netlist (41,637 instances against 41,616),
so the release run lays the block out again. A release run started at 2eeffa1 was
stopped after 22 minutes, once this build's record item had shown that it would fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (record 23)
     - This build
   * - Setup at SS
     - +20.2 ps
     - +18.9 ps, ``dsp_ready`` to a dispatch slot's clock gate
   * - Hold, worst corner
     - +10.5 ps
     - +10.3 ps at FF, a scan link
   * - Placed cells
     - 47,887
     - 48,634
   * - Wire length
     - 402,098 um
     - 421,084 um
   * - Workload power (estimate)
     - 68.668 mW
     - 68.870 mW
   * - Static IR drop (estimate)
     - 1.45% VDD, 1.36% VSS
     - 1.46% VDD, 1.36% VSS
   * - Clock-pin slew at TT
     - 51.3 ps
     - 53.5 ps
   * - Port registers against the mean clock arrival, SS
     - 18.5 ps
     - 40.1 ps

The bench cases
---------------

At df2fb4a each new case fails with its own message, for example ``header of 5e0001
accepted at cycle 2652, 1 cycles after its freeing handler-done, was never dispatched
(PROTO_ERR 1)`` at age 0, ``transfer at the clk edge 3 after rst_n rose, while the logic
behind the port is in reset`` and ``read of 008 with rst_n falling 28.0 ns after its setup
phase ended without pslverr and returned 00000000``. The age-1 case also fails on a copy
whose descriptor counts as aged after one cycle at the head, which is why two are needed.
One kind of the parked-fetch case, a third payload of the parked message, passes at
df2fb4a in the bench's timing, so it does not show the loss that the fault can cause.

The per-cycle check that ``scan_out`` is 0 while ``test_mode`` is 0 was seen to fail once:
a copy of this build's placed netlist with ``scan_out_gate_3`` replaced by a buffer failed
gate simulation from all four starts (``scan_out is 08 in functional use``), and the
unmodified copy passed. Lock, design, bench (16 of 16), coverage and mutants passed on
the new bench, with the known survivor (pending bank 5's read gate held open).
