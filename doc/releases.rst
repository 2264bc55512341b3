Baltoro-PHS releases
====================

A release of ``baltoro_phs`` is one commit and one clean ``make signoff`` at that commit,
beside the locked limits, on 8 threads, that gives SIGNOFF PASS with every own script
passing and no edit between the start of the run and its verdict. The run's record in
runs/ holds its figures, and the commits after it that change only documents name it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Release
     - Commit
     - Run
     - Change
   * - 1.4
     - 45c310f
     - record 28
     - six RTL mends against release 1.3, among them the design review's F1 and F2; the
       whole block built again on the same outline, pins, macros and limits
   * - 1.3
     - 9023216
     - record 23
     - spill-off in the RTL, macro clock pins gated by their port enables, scan chains
       stitched by leaf clock net, power recovery on the routed database; the whole block
       built again on the same outline, pins, macros and limits
   * - 1.2
     - f4abf09
     - record 20
     - ``THRESH.spill`` = 0 turns spilling off, as a metal-only change on release 1.1's
       routed database
   * - 1.1
     - 562c54e
     - record 16
     - spare cells in the base layers, the input-port hold gap closed, hand-off views
   * - 1.0
     - 472b00a
     - record 13
     - first signed-off block

Releases 1.0 to 1.3 are rebuilt by ``make signoff`` in a checkout of their own commit,
and their sign-off records stand. The locked limits hold no testbench now, and ``signoff
run --only lock`` passes at each of those commits.

RTL freeze and later RTL changes
--------------------------------

RTL freeze is declared at commit 5bd3e74 (``NUM_CORES`` 32) with the outline: a bounding
box of 188.352 by 134.460 um with the north-east notch of 75.168 by 60.480 um, which
leaves an L-shaped die of 20,779.6 um2. One RTL change followed before release 1.0, with
its report line in the commit: the pending store's free map, whose clear and set paths
ran through a 1,024-bit decode and failed setup in run 10. Bench, coverage, mutants,
equivalence and the RTL comparison pass on it. Release 1.1 changed no RTL, and release
1.2 changed it only in a patched copy. Release 1.3 folds that patch into the RTL and
gates every macro clock pin by its port's enable, with the report line in its commits and
in record 22. Commit 57c680a mends four faults against "Baltoro-PHS interface" in the
lookup, the top level's reset gates and the registers, with the report lines in its
commits and in records 24 and 25. Commits f1da82d and 1ebd367 mend the APB crossing
(design review F1 and F2), with the report lines in their commits and in record 26.

Release 1.4
-----------

Release 1.4 rebuilds the block on release 1.3's outline, pins, macros, limits and
``NUM_CORES`` (32), with six faults of release 1.3's RTL mended. Each has a bench case
that fails on the RTL before its mend and passes after it.

- A descriptor takes the slot ahead of completion events only after ``THRESH.age``
  cycles at the head of the input register and at least two, so it never enters ahead
  of an event accepted at the same edge or earlier. At age 0 or 1 a header that reused an
  ID right after the freeing handler-done could meet the freed context.
- The same-message tests of the two slots behind a release fetch compare with the tag of
  the context word that the fetch read, since a fetch carries no message ID. Requests
  one or two slots behind a fetch of their message, or of a message whose ID[23:7] is 0
  in the same set, went to the wrong context, or to none.
- ``in_ready``, ``cmp_ready``, ``dsp_valid`` and ``apb_pready`` stay low until the retimed
  reset has cleared their flops. A reset pulse with no clock edge inside opened them while
  the synchronous reset was still asserted.
- The APB verdict and read data have no reset, so a read whose acknowledge the APB side
  already holds when ``rst_n`` falls returns its answer and not 0.
- A ``clk`` reset leaves the request synchronizer running and marks the request as seen,
  so an access is not decided a second time after a short ``rst_n`` pulse (F1).
- A request is taken only when no handler-table write waits, and only a taken request is
  acknowledged, so an access after an ``apb_rst_n`` pulse cannot meet a table write taken
  before the pulse (F2).

The bench also checks that ``scan_out`` is 0 while ``test_mode`` is 0, in every run on
the RTL and in gate simulation. The flow changed with the release:

- Global placement holds the 256 descriptor input registers in a column east of the
  context macros, level with their pins, and the tree stage also splits a clock net that
  reaches a flop more than 30 um from its driver.
- The legalizer keeps a free site on each side of every ``NAND5xp2``, whose output strip
  lies 9 nm from its edge.
- Each ECO round routes again every net that ends an M2 wire without a via on its own
  pin strap at a gcell line, where a new routing session stops with DRT-1231.
- The shift hold stage releases the spare cells from dont_touch for its repair.
- CI no longer runs the corner-repair cases of the metal-only change stages.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Figure
     - Limit
     - Release 1.4 (record 28)
     - Release 1.3 (record 23)
   * - Setup at SS, hold at FF
     - met
     - +20.1 ps, +10.1 ps
     - +20.2 ps, +10.5 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 23.0 ps
     - 51.3 ps
   * - Port registers against the mean clock arrival, SS
     - within 60 ps
     - 15.3 ps
     - 18.5 ps
   * - Placed cells, spares
     - about 48,000
     - 48,183, 684 spares
     - 47,887, 684 spares
   * - Workload power (estimate)
     -
     - 68.5 mW
     - 68.7 mW
   * - Hold buffers, on scan links
     -
     - 1,729, 502
     - 1,581, 470
   * - Wire length
     -
     - 387,424 um
     - 402,098 um

The release run, record 28, was ``make signoff`` from a clean clone of 45c310f beside the
locked limits, on 8 threads, with exit status 0 in 5,488 s, SIGNOFF PASS (29 passed) with
the record check 18 of 18 against record 27's rows, every own script passing, and no edit
between the start of the run and its verdict. Its hold-buffer counts come from ``make
hold-report`` on the run's database after the verdict.

Left open in release 1.4, each written down in record 27 or 28:

- The recovery stage's closing timing summary in its func session still reads far worse
  than a fresh session on the same database, whose figures the records use.
- The ECO stage keeps its same-session retry on DRT-1231, which no round of records 27 and
  28 needed. It ends from a database without wires, so it costs a full route.
- The power and IR figures and the timing of every path through a macro rest on the
  macros' typical-only Liberty views.

Release 1.3
-----------

Release 1.3 rebuilds the whole block on the same outline, pins, macros, limits and
``NUM_CORES`` (32). Its RTL carries release 1.2's change (``THRESH.spill`` = 0 turns
spilling off) and its testbench equals the locked one, whose runs include ``spill_off``
and ``spill_write``. ``make signoff`` rebuilds and signs off ``baltoro_phs`` alone, and
the metal-only change stages take the change and its start database as inputs
(``eco/eco.mk``). The recovery of power and cells was planned from the breakdown of
release 1.1's power in record 21, which found 56.0 of its 114.8 mW on the 25 macro clock
pins, whose Liberty views charge every edge whether the port is used or not.

- Every macro clock pin is gated by its own port's enable in the macro's wrapper (an ICG,
  with the scan enable as its test enable), and the tree stage drives each such gate from
  the nearest ungated leaf as an ``ICGx5``. Bench, coverage, mutants, equivalence and the
  RTL comparison pass on it, and ``tests/gating/run.sh`` checks each macro clock's edges.
- The scan chains are stitched again by leaf clock net inside the tree stage, before its
  hold repair, into seven ``clk`` chains and the ``apb_clk`` chain. The post-tree list is
  ``scan_chains_cts.txt``, which every later check pairs with its database.
- The spare flops are clocked from the ``clk`` net ahead of every clock gate, so that the
  tree puts each on an ungated leaf, and are scanned and marked dont_touch.
- The tree and shift-hold stages read the SDC after their placement estimates.
- Stage ``5_3_recover`` moves cells one step up in threshold voltage on the routed,
  extracted database where every path through them keeps 20 ps of setup and 10 ps of hold
  in both modes (37,604 cells, -0.35 mW in record 22).
- The own checks share one module of loading helpers, and the scan rule check fails a
  chain list that does not match its database.

The design review of the respin plan is in "Baltoro-PHS design review" (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Figure
     - Aim or limit
     - Release 1.3, development (record 22)
     - Release 1.1 (records 20 and 21)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed, rows written to runs/signoff.csv
     - SIGNOFF PASS
   * - Workload power
     - at least 5% below 114.8 mW
     - 68.7 mW (-40.2%)
     - 114.8 mW
   * - Macro clock pins
     -
     - 10.9 mW
     - 56.0 mW
   * - Clock tree, clock gates, registers
     -
     - 6.1, 0.1, 7.7 mW
     - 6.5, 0.0, 7.9 mW
   * - Hold buffers on scan links
     - at least three quarters fewer
     - 470 (-84%)
     - 2,977
   * - All hold buffers
     -
     - 1,581
     - 3,903
   * - Placed cells
     - about 48,000
     - 47,887
     - 50,320
   * - Wire length
     -
     - 402,098 um
     - 440,715 um
   * - Input-port hold, flow under sign-off
     -
     - 0.4, 0.2, 0.6 ps at SS, TT, FF
     - 1.8, 0.0, 0.0 ps

The release run, record 23, was ``make signoff`` from a clean clone of 9023216 beside the
locked limits, on 8 threads, with exit status 0 in 6,270 s, SIGNOFF PASS (29 passed) with
the record check 18 of 18 against record 22's rows, every own script passing, and no edit
between the start of the run and its verdict. Its final DEF and every netlist from
synthesis on equal record 22's byte for byte, so record 22's figures above are release
1.3's.

Left open in release 1.3, each written down in record 22 or 23:

- The power figures rest on the macros' typical-only Liberty views. The saving at the
  macro clock pins is what those views charge, and a real memory's clock power may differ.
- The clock-pin slew at TT is 51.3 ps against 60 ps (28.3 ps in release 1.1), since the
  tree stage's slew split found no net over its trigger on the placement estimate.
- Functional and input-port hold buffers rose by 178, as the macro clocks now arrive one
  gate later.
- The global-route stage still reads the SDC before its placement estimate.
- The recovery stage's closing timing summary in its func session read far worse than a
  fresh session on the same database, whose figures the records use. The moves it kept
  were timed again in that fresh session, and the cause was not found.
- In the first full development run, the second ECO round stopped with RSZ-0074 when its
  setup repair removed a buffer, so the rounds' setup repair no longer removes buffers.

Release 1.2
-----------

Release 1.2 makes ``THRESH.spill`` = 0 turn spilling off ("Baltoro-PHS interface",
"Cores"), as a metal-only change on release 1.1's routed database, which make rebuilt from
1.1's unchanged RTL and scripts. At f4abf09 the RTL and testbench change is
``eco/spill_off/spill_off.patch``, applied to a copy in ``build/eco/spill_off/src``. Its
sign-off configuration ``signoff/baltoro_phs_spill_off.toml`` holds the layout to release
1.1's under ``[frozen]``: ports, clock tree, placement, base layers, pins, pin order and
outline, and every shape on M5 to M9 and V4 to V8. The design review of the change is in
"Baltoro-PHS design review" (E1 to E4). No flop was added, so the chains and the list of
unscanned flops are those of release 1.1.

Release 1.2's run, record 20, was ``make signoff`` from a clean clone of f4abf09 beside
the locked limits, on 8 threads, with SIGNOFF PASS for both configurations, every own
script passing on both databases, exit status 0, and no edit between the start of the run
and its verdict. The run rebuilt release 1.1's database to GDS, made the change on it, and
wrote the hand-off views of both in ``build/handoff`` and
``build/eco/spill_off/handoff``.

The change was made and signed off in the development build first. Record 17 left
corner-spacing misses between the changed wires and release 1.1's wires. Record 18 traced
them to the scratch router, which judges no spacing against the held special wiring, added
a stage that checks the spliced database with every net regular and patches the changed
nets' line ends, and wrote the rows of ``baltoro_phs_spill_off`` in runs/signoff.csv with
``signoff run --record``. The first release run (record 19, at b03accc) passed every check
but exited 2 on a race of the two halves of ``make signoff`` over a content stamp, which
bc4d4c2 fixed. Record 20's databases equal records 18 and 19's, both final DEFs byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Figure
     - Limit or goal
     - Release 1.2 (record 20)
     - Release 1.1 (record 16)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed, record check 19 of 19 against record 18's rows
     - SIGNOFF PASS, 29 passed (record 16); again in record 20, with record check 18 of
       18 against its own rows
   * - Setup at SS, both modes
     - met
     - +20.7 ps
     - +20.7 ps
   * - Hold at SS, TT and FF, both modes
     - met
     - +10.0 ps
     - +10.0 ps
   * - Setup and hold at the sixteen gated registers, worst of SS and FF
     - met
     - +206.3 ps setup (from +326.6 ps before the change), +83.0 ps hold
     -
   * - Cells added, removed, moved, resized
     - 0 each
     - 0 each
     -
   * - Clock tree, placement, base layers, pins, outline, M5 to M9 and V4 to V8
     - unchanged
     - unchanged (sign-off frozen, 17 of 17); 0 of 86,468 shapes above M4 differ
     -
   * - Nets routed again
     - recorded
     - 76 (73 changed, 3 neighbours released in routing rounds of 4, 1 and 0 shorts),
       1,408 um on M2 to M4 (record 18, the same DEF); 38 corner patches on 24 of them
     -
   * - Spares used
     -
     - 41 of 684; every group keeps each kind but one BUFx4, largest distance to a free
       spare 57.2 um
     -
   * - Routing and DRC
     - clean
     - clean
     - clean
   * - Equivalence, gate simulation, size
     - pass
     - pass
     - pass
   * - Final netlist against the patched RTL
     - proved
     - 29,358 of 29,359 points proved, one on random cycles
     -
   * - Bench on the patched copy, coverage, mutants
     - pass
     - pass; mutants of the changed lines 10 of 10 caught
     -
   * - Own scripts: audit, SLVT, floorplan and scan, spares, four-state, scan shift
     - pass
     - pass; SLVT 1.2%; four-state 6 of 6, scan shift 8 of 8
     - pass
   * - Wire length
     -
     - 441,832 um
     - 440,715 um
   * - Power of the workload
     -
     - 114.8 mW (estimate: typical-only macro views)
     - 114.8 mW

Left open in release 1.2, as weaknesses of the way the change was routed and built, each
written down in record 18 or later:

- The scratch router of the change's held-net route judges no spacing rule against the
  held special wiring (record 18). The corner stage stands in for it. Any later change
  routed that way must go through that stage, which repairs corner spacing only and fails
  on any other marker kind.
- The corner stage counts a marker only when the checker reports it at both gcell steps.
  A real marker seen at one tiling only would pass the stage and be left to sign-off, whose
  routing and DRC checks passed here.
- At f4abf09, ``make signoff`` runs the two halves side by side on 8 threads each, so they
  can ask for 16 threads of the machine's 15 cores. In record 19 the two sign-off runs
  overlapped. In record 20 they did not, and the release 1.1 sign-off ran beside the
  change's route on 4 threads.

Release 1.1
-----------

Release 1.1 is commit 562c54e and its run, record 16: ``make signoff`` from a clean clone
beside the locked limits, on 8 threads, with SIGNOFF PASS and every own script passing,
and no edit between the start of the run and its verdict. Its figures lay within 2% of
release 1.0's recorded ones. They were then written into runs/signoff.csv by ``signoff
run --record`` on the same build, in a later commit that changes nothing in the build. The
commits after 562c54e change only the documents, the records, the placed-design report of
CI and the speed of the spare stage, whose output is byte for byte the same. The hand-off
views of the run are built by ``make signoff`` in ``build/handoff``, the spare list among
them, and runs/ keeps the excerpts of its audit, spare check and sign-off reports and its
pictures.

Release 1.1 added to release 1.0:

- Spare cells for metal-only changes: 36 groups over the L's rows, placed by
  ``flow/spares.tcl`` and held to the plan by ``scripts/spare_check.py`` ("Baltoro-PHS
  plan", "Spare cells"), with a spare list among the hand-off views and the way a change
  uses it in "Baltoro-PHS integration notes".
- The cell-list audit covers every cell with a pin on a clock net, and rejects an INVx2
  load on one.
- ``make signoff`` runs the four-state simulation on the final netlist too.
- The hold gap between the flow's timer and sign-off at the input ports, traced to the
  register that the port budgets refer to, which the flow picked before reading the
  extraction (record 15). The gap is 0.0 ps at TT and FF and 1.8 ps at SS on release 1.1,
  against 4.0 to 5.2 ps before.
- Hand-off views (``make handoff``) and the integration notes.

Release 1.0
-----------

Release 1.0 is commit 472b00a. Its figures come from the closing run of record 13, ``make
signoff`` at commit 4e732f8, whose verdict was read again after stale pending rows were
removed. A clean ``make signoff`` at 472b00a, beside the locked limits on 8 threads, gave
SIGNOFF PASS with 29 checks passed; runs/ has no record of that run.

Release 1.0 closed the specification and the pipeline micro-architecture, the design
review with every finding covered by a passing test, the protocol models (``make model``,
about 5 minutes) whose counterexamples are bench cases, the RTL at full size and its
testbench (twelve runs, coverage, every mutant of both draws caught), and the flow from
synthesis to GDS with scan (eight chains), clock gating, a clock tree on x4-and-up buffers
only, routing on M1 to M7, three ECO rounds, fill and GDS.
