Baltoro-PHS design review
=========================

The plan was reviewed before any design work. The reviewers had no part in it and were
given only the requirements and the plan. They worked concrete cases through it step by
step (area and pins against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), recomputed its budgets and kept
only the faults that they could show with a failing case. The plan was then fixed, and the
fixes stand in "Baltoro-PHS plan" and "Baltoro-PHS interface". A second review of the
fixed plan found the cases S1 to S6, which were fixed in the same way. A later change of
the architecture gets the same review.

A case named ``+test=name`` is a case of the top-level testbench. The bench groups its
cases into twelve runs, and a run passes only if each of its cases passes. The message
model and the pipeline model are described in "Protocol models". A finding stays open
until every test that covers it has passed. "Passed" below means that the case passed in
the bench run of the RTL at commit 5bd3e74 (``signoff run --only
lock,design,bench,coverage,mutants``, all twelve runs passing, ``NUM_CORES`` 32) and that
the models named passed in ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Replays of held payloads took input slots. At line rate only 0.0625 of a slot per
       cycle is free and a header-done comes back no sooner than about 13 cycles after its
       header, so every message holds payloads. Eight-packet messages fell to 341 Gb/s
       (2.5 slots a packet) and a long message never drained its list.
     - High
     - A replay enters after the update stage in a cycle whose event does not dispatch,
       and no release takes an input slot per packet.
     - ``+test=workload``, ``+test=long_message``
     - passed
   * - R2
     - Header-done found an empty list, P1 was dispatched, and C arrived with the count at
       1 and was held. P1's handler-done took the count to 0, but only a header-done raised
       a release, so C stayed held and the context leaked.
     - High
     - The count covers held and running payloads, a completion is held while the count
       is not zero, and the handler-done that zeroes the count with a completion held
       raises a completion release.
     - ``+test=r2_order``, message model
     - passed
   * - R3
     - With a list of one payload ending in a sentinel, the release engine read the
       sentinel in the cycle after the payload, while a new payload of the same message
       was being written into it. The engine replayed a stale word and the new payload was
       lost.
     - High
     - The engine gets head and tail with its request and every later append from the
       update stage, and never reads past the tail it knows. Only the update stage
       decides that a list is empty.
     - Pipeline model, ``+test=r3_append_race``
     - passed
   * - R4
     - The count had 6 bits and the context word no spare bit. A message at line rate
       with 200 ns payload handlers has 200 / 1.2 x 0.469 = 78 handlers outstanding, so the
       count wrapped and the completion ran while payload handlers were still running.
     - High
     - The tag is ``ID[23:7]`` and the set folds it into ``ID[6:0]``, which frees 7 bits
       for a 13-bit count (5,056 at most).
     - ``+test=r4_deep_count`` with more than 63 payloads outstanding, and an assertion
       that the count never wraps
     - passed
   * - R5
     - Select A of an event runs in the cycle in which Select B picks for the event before
       it and passed on only the least-loaded core of each cluster. Two headers after reset
       both took core 0, and a payload one below the spill threshold did not spill.
     - Medium
     - Select A passes the best and second-best core and the load sum of each cluster, and
       Select B adds the previous pick before the spill test and the cluster compare.
     - ``+test=r5_back_to_back``
     - passed
   * - R6
     - With toggle handshakes, an APB reset after an odd number of handler-table writes
       looked like a new request and wrote zeros into entry 0. A ``clk`` reset alone
       cleared its copy of the configuration with nothing to resend it.
     - High
     - Every register is in the ``clk`` domain, each access is one four-phase request and
       acknowledge that carries its verdict back, and each side clears its handshake
       while the other side is in reset.
     - ``+test=r6_apb_reset``, ``+test=r6_core_reset``, each in mid-traffic with an
       access in flight and an access in the first cycle after the reset
     - passed
   * - R7
     - With 300 contexts valid under one seed, an APB reset sent the default seed again,
       so later packets of those messages hashed to other sets and were discarded.
     - High
     - An APB reset changes nothing in the ``clk`` domain, and a seed write is judged on
       the ``clk`` side when it is applied.
     - ``+test=r7_seed``, writing the seed while enabled, while contexts are valid and
       after draining
     - passed
   * - R8
     - With ``dsp_ready`` registered, the output acted on the previous cycle's ready. Ready
       high for two cycles delivered A twice and dropped B, and a synchronously reset ready
       flop still accepted a transfer at the first edge of reset.
     - High
     - ``dsp_ready`` acts in the same cycle on a two-entry output stage beside the pins,
       input valids load only a skid register, and ready and valid outputs are gated by
       the asynchronous reset output.
     - ``+test=r8_random_ready`` (each dispatch counted exactly once),
       ``+test=r8_reset_offer``
     - passed
   * - R9
     - The south arm is about 72 by 71 um. Eight upright pending macros in mirrored pairs
       need about 83 um with halos and 94 um with hold-buffer channels, and two rows do not
       fit its height with the logic below them.
     - High
     - One row of four pairs, 93.7 um long, reaching about 22 um west of the inner corner,
       with the inner-corner logic west of it.
     - Floorplan rule check on the placed design (positions, orientation, halos) and the
       global-route congestion at both ends of the row
     - passed (floorplan check, and record "Full flow and sign-off at 32 cores": no overflow, DRC clean)
   * - R10
     - The single-port handler table samples one event's address at edge 4 and the next
       one's at edge 5, so an entry registered at edge 6 belonged to the next event, and a
       header followed by another message's payload was dispatched with the wrong handler.
     - Medium
     - The entry is registered at edge 5 and carried forward with its event.
     - ``+test=r10_handler_entry``
     - passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A completion that arrived with no payloads while the header handler was still
       running was dispatched at once. Its handler-done freed the context before the
       header-done came back, and a message given the same way in the meantime took the old
       header-done.
     - High
     - A completion is also held while the header is not done, and the header-done
       releases it when the count is zero.
     - ``+test=s1_no_payload``, message model
     - passed
   * - S2
     - The selector decided the preferred cluster after the context write-back. Storing it
       would have needed a second write port, and the late write could overwrite the list
       pointers of a payload held in the meantime.
     - High
     - The header-done sets the preferred cluster from the cluster of its event's core.
       No payload needs it earlier, because payloads are held until the header is done.
     - ``+test=s2_cluster``
     - passed
   * - S3
     - A core-free could be read as following a done event or as replacing it. Under the
       first reading a core lost two load units for one handler, and under the second the
       message's count never reached zero.
     - Medium
     - Bit 41 of the event (keep) marks a done event that leaves its core's load unit
       taken, and a core-free follows only such an event. A core-free takes an ordinary
       event slot. It follows only the rare keep events, so a path that would spare it the
       slot was not adopted.
     - ``+test=s3_keep``
     - passed
   * - S4
     - A three-packet message raises two release requests, so one input slot per request
       made its six slots eight and cut the rate to 320 Gb/s.
     - High
     - Release requests wait with their fields in a small FIFO and use the 512-bit vector
       and an input slot only when the FIFO overflows.
     - ``+test=workload`` (sustained three-packet messages), ``+test=s4_overflow``,
       pipeline model
     - passed
   * - S5
     - Handlers that were running across an ``rst_n`` alone returned events whose handle
       and message ID matched contexts allocated after the reset, and changed the state of
       the new messages.
     - High
     - Enable is 0 after reset, completion events are discarded while the block is
       disabled, and software sets enable only after the earlier handlers have drained.
     - ``+test=s5_reset_drain``
     - passed
   * - S6
     - The asynchronous assertion of the reset synchronizer output reached the
       synchronously reset flops at different edges. A handler-table write enable could
       stay set for an edge after its address register had been cleared.
     - Medium
     - Two more flops retime the synchronizer output before it drives any synchronous
       reset, so the assertion is timed. The asynchronous output only gates the ready and
       valid outputs.
     - ``+test=s6_reset_write``, setup and hold of the reset paths in the ``func``
       timing run
     - passed (bench case, and setup and hold met in every mode and corner in record "Full flow and sign-off at 32 cores")

Review of the release 1.2 change
--------------------------------

Release 1.2 makes ``THRESH.spill`` = 0 turn spilling off, as a metal-only change on the
spare cells of release 1.1's routed database. Before any of it was built, the change as
first planned was reviewed in the same way against the requirements, the "Cores" and
"Registers" sections of "Baltoro-PHS interface", the core selector's RTL, the spare-cell
notes and the sign-off tool's rules for frozen layouts. That plan gated the spill test in
Select B with ``|THRESH.spill``, or with a spare flop holding it, and routed the changed
nets with the incremental global and detailed router. "Passed" below means the bench run of
the patched copy at commit 6e4b300 and the sign-off of the changed database in record 17.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - ``THRESH.spill`` at 0, one handler on core 5 and every other load 0, and a payload
       of a message preferring cluster 1. Its Select A flags are taken under 0 (every load
       is at least 0), then a write of 5 is applied, and a gate in Select B sees the flags
       with the enable at 1 and spills the payload to core 0. Under 0 and under 5 alike it
       belongs on core 4.
     - Medium
     - The enable gates the flags where they are taken, at the D inputs of
       ``stage_a_spill_plain`` and ``stage_a_spill_after_hit`` (16 AND functions and one
       six-input OR), so each pick follows the threshold of its own Select A cycle. "Where
       requests meet" states the rule.
     - ``+test=spill_write`` (writes 0 to 5 and 5 to 0 at every offset into the access
       and during traffic), ``+test=spill_off`` (two payloads on consecutive cycles, so
       the backup flag's gate counts), ``eco/spill_off/mutants.sh`` (the gate moved to
       Select B must be caught)
     - passed
   * - E2
     - The changed nets (threshold bits to the spare group, gate inputs and outputs, the
       group's tie net) are destroyed and routed again with ``global_route
       -start_incremental`` and ``detailed_route``. That router also moves neighbouring
       nets and clock trunks, and neither FIXED wires nor dont_touch stop it, so a shifted
       segment on M5 fails the frozen layer comparison.
     - High
     - The changed nets are routed in a scratch session read from the DEF, in which every
       other net is a special net with its shapes as special wires, on M2 to M4 only. Their
       wiring is then written into the changed database and nothing else is touched.
       The scratch router judges no spacing rule against special wiring, so the spliced
       database is checked again with every net as regular wiring, and its corner-spacing
       misses against held wires are repaired with patches on the changed nets (record 18).
     - ``signoff/baltoro_phs_spill_off.toml``: [frozen] layers M5 to M9 and V4 to V8, and
       no cell added, removed, moved or resized; sign-off's routing and drc
     - frozen, routing and drc passed on the development build (record 18) and in the
       release run (record 20)
   * - E3
     - A spare flop that registers the enable moves its clock pin from the group's tie net
       to a leaf clock net, which the frozen clock-tree item reports, and it stays out of
       the scan chains against full scan. ``SDFHx1`` has only ``QN``, so it also needs an
       inverter.
     - Medium
     - The D-input gate of E1 needs no flop, and none is used.
     - The floorplan check's spare-flop rule and the frozen clock-tree item on the changed
       database
     - passed
   * - E4
     - A write of ``THRESH`` from 0 to 5 while the preferred cluster's best core holds 10
       is applied in the ``clk`` domain partway through an access of about eight
       ``apb_clk`` cycles, but the reference model changed its threshold only when the
       access completed. Every payload picked in between spills in the RTL and was checked
       as not spilling, so a correct design failed.
     - Medium
     - The model accepts the pick of either value from the start of a ``THRESH`` write to
       ``apb_pready``, as it does for ``CTRL.enable``, and checks exact picks after it.
     - ``+test=spill_write``; a copy of the model that switches at ``apb_pready`` fails
       it on the patched RTL
     - passed

Review of the release 1.3 respin
--------------------------------

Release 1.3 folds release 1.2's change into the RTL and rebuilds the block on the same
outline, pins, macros and limits, recovering power and area at their causes. The plan of
that respin was reviewed in the same way against the requirements, the README, the scan,
spare and flow sections of "Baltoro-PHS plan", the clock-tree, shift-hold, scan-stitch,
spare and change scripts, the shift SDC, and the records of the clock tree, the fixed flow
and releases 1.1 and 1.2. "Passed" below means the development run of record 22.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The testbench locked for release 1.3 carries the spill-off cases, so ``make
       signoff`` at the commits of releases 1.1 and 1.2 (562c54e, f4abf09) fails its lock
       item against today's limits, though every database rebuilds as recorded.
     - Medium
     - None in the design: the lock holds one copy of each file, and release 1.3's bench
       must carry the 1.2 cases. The README says how releases 1.1 and 1.2 are rebuilt,
       that their sign-off records (16 and 20) stand, and that such a rebuild reports the
       bench as changed.
     - README, "Earlier releases"; "Baltoro-PHS releases"
     - stated
   * - P2
     - The clock-tree stage reads the functional SDC with ``scan_en`` free and repairs
       hold at FF after the tree, which puts the ``QN`` to ``SI`` hold buffers in. A chain
       reorder that reads ``4_1_cts.odb`` leaves those buffers in place with no load.
     - High
     - The chains are stitched again inside the clock-tree stage, after the tree and its
       slew split and before the SDC is read again and the repairs run, and the buffers
       that fed only scan links are taken out before the tree. Hold buffers on ``SI``
       pins are counted before and after.
     - The clock-tree stage's ``scan:`` lines and the hold-buffer count by cause in
       record 22; the scan shift simulation with ``scan_chains_cts.txt`` on the final
       netlist
     - passed
   * - P3
     - About 8,950 flops cut into eight equal chains puts about 1,000 ``clk`` flops on the
       ``apb_clk`` chain, a link between two trees with no lockup latch.
     - High
     - Seven ``clk`` chains of about equal length and chain 7 for ``apb_clk`` alone, as
       before (``clock_chains`` in the flow settings).
     - The floorplan check's chain rule, which fails a chain 7 put on ``clk`` (a bad
       input in CI)
     - passed
   * - P4
     - ``repair_timing -recover_power`` on the global-route estimate keeps moves while the
       worst slack stays above half its start and does not check hold, while the
       extraction reads about 47 ps worse than that estimate. Leakage is 1.7 mW of
       114.8 mW, so a Vt swap saves under 1 mW.
     - High
     - Recovery runs only on the routed, extracted database (stage ``5_3_recover``): a
       move to a higher threshold voltage of the same footprint stays only where every
       path through the cell keeps 20 ps of setup at SS and 10 ps of hold at SS, TT and
       FF, in both modes. The 5% aim is planned from the power breakdown (record 21),
       which names the macro clock pins.
     - The stage's log lines and sign-off slack in record 22
     - passed
   * - P5
     - A spare group among the dispatch queue's clock gates or near the APB registers puts
       a spare flop on a gated or an ``apb_clk`` leaf, and a later change that uses it
       must move its clock pin, which the change's ``[frozen]`` clock tree forbids.
     - Medium
     - Each spare flop is clocked from the ``clk`` port's net ahead of every clock gate
       before the tree, so the tree puts it on an ungated ``clk`` leaf. The spare check
       asserts its domain and that no clock gate drives it.
     - The spare check on the placed and final databases, and its bad inputs (a spare
       flop behind a clock gate, one on ``apb_clk``) in CI
     - passed

Review of the release 1.4 repairs
---------------------------------

Release 1.4 mends four faults against "Baltoro-PHS interface" in the arbiter, the
same-message tests behind a release fetch, the reset gates of the ready and valid outputs
and the APB read data at ``rst_n``. The changed RTL and the specification text that states
it were reviewed in the same way, by cases worked through the RTL and by short Icarus
simulations. No fault was found in the arbitration at ``THRESH.age`` 0, 1, 2, 16 and 31,
in the fetch's tag at distances one and two, or in the reset gates for pulses with and
without clock edges, a second pulse during the retime, ``test_mode`` and power-up with
the clocks stopped. That review found F1. Its fix was reviewed again with Verilator
simulations of ``rst_n`` and ``apb_rst_n`` pulses of 0.3 to 200 ns at every phase of reads
and writes of ``THRESH``, ``ID``, ``STATUS``, ``CTRL`` and ``HT_WRITE``, with the clocks
running and stopped, over 5,000 cases. No access was lost, hung or decided twice, and the
review found F2, which the crossing had before the fix of F1 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - F1
     - A ``THRESH`` read is answered and acknowledged, and ``rst_n`` pulses while the APB
       side's synchronizer already holds the acknowledge and ``req`` is still high. After
       the reset the ``clk`` side's request synchronizer starts from 0, sees ``req`` as a
       new request and decides it again during the sweep, so ``acc_error`` and
       ``acc_rdata`` change about 100 ps before the ``apb_clk`` edge that takes them. In
       simulation the read ends with ``apb_pslverr``, which is allowed. In silicon the two
       clocks are asynchronous, so the change can meet the sampling edge and return a word
       that mixes the answer and 0 without an error.
     - Medium
     - The ``clk`` side's reset no longer clears the request synchronizer, and it sets
       ``request_seen`` to 1, so a request that is still high when the reset ends is not
       taken again. The synchronizer and ``request_seen`` are still cleared while the
       APB domain is in reset. An access that the reset leaves undecided is ended by the
       APB side with ``apb_pslverr`` once it sees the ``clk`` domain not ready.
     - Bench case ``answer_at_reset``: 112 reads with a pulse in the last two ``apb_clk``
       cycles before the answer, 31 of 56 per register failing before the fix
     - passed
   * - F2
     - The dispatch reads the handler table on every cycle, so an ``HT_WRITE`` of entry 10
       that the ``clk`` side has taken waits. ``apb_rst_n`` pulses for 3 ns, and an access
       starts in the first ``apb_clk`` cycle after it. The ``clk`` side takes the new
       access while the old write still waits. An ``HT_WRITE`` of entry 20 then moves the
       pending write to entry 20 and entry 10 is never written, or the old write's
       completion answers the new access, which ends without error and is never
       performed. A new ``HT_DATA0`` write mixes into entry 10.
     - Medium
     - The ``clk`` side takes a request only when no handler-table write is waiting, and
       acknowledges only a request that it has taken.
     - Bench case ``table_write_at_apb_reset``
     - passed
