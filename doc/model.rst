Protocol models
===============

The ordering and replay rules of held descriptors are checked with two Murphi models before
the RTL of the context update, the pending store and the release engine is written. The
message model follows one event at a time through the context states of the interface
specification (Scheduling rules). The pipeline model runs the same rules clock edge by clock
edge through the context macros, the forwarding, the pending store and the release engine,
at the smallest size at which requests collide. It runs once for each of two designs of the
hand-over between the update stage and the release engine, and both are correct. Both
models are checked with rumur, and ``make model`` runs them outside CI through
``model/run.sh``. The script fails when rumur is missing, when a model reports an error or
when a run does not finish within 600 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``messages.m``
     - one set of 2 ways, 4 messages (3 IDs), up to 5 handlers running, one ``rst_n``
     - 234,391
     - 703,778
     - 7 s
   * - ``pipeline.m``, notice at edge 4
     - one set of 2 ways, 2 messages, 5 pending entries, release FIFO of 1 and a 2-bit
       request vector, up to 5 handlers running, one ``rst_n``
     - 2,518,271
     - 6,559,462
     - 140 s
   * - ``pipeline.m``, closing state
     - as above
     - 2,704,332
     - 7,154,436
     - 154 s

Every run uses 4 threads and reports no error, liveness and coverage included. Times are
wall clock on the shared build machine, and the whole script takes about 5.5 minutes with the
builds. With 4 pending entries the pipeline model runs in 53 s, but an append to a message
whose request waits in the FIFO is then never reached, because the second message cannot be
admitted, so the model uses 5.

Checks
------

Both models check the same four properties. Errors are raised in the rule where they occur,
so a trace ends at the first wrong step.

- Ownership. An event or a descriptor only touches the context of its own message, also after
  the context is freed and allocated again to a message with the same ID. A context is freed
  only when no handler of its message runs and nothing is held.
- Data. Each descriptor is dispatched exactly once, with its own kind, length and buffer
  pointer, for its own context.
- Order. Payloads are dispatched in arrival order and only after the header-done of their
  message has been taken. The completion is dispatched after every payload handler has
  ended, while no other handler of the message runs, and nothing of the message is
  dispatched after it.
- Deadlock. From every reachable state, a state can be reached in which every descriptor has
  been sent, every handler has ended, every context is free, nothing is held and every pending
  entry is back in the free map (a rumur ``liveness`` property).

A descriptor or event that its context state does not expect is an error. The only discards
allowed are those that the interface counts: ``DROP_FULL``, ``DROP_MISS`` and ``DROP_LATE``
for descriptors, and ``EVENT_DROP`` for events accepted while the block is disabled.

Message model
-------------

The parser sends four messages into one set of two ways. Message 0 has a header, two
payloads and a completion. Message 1 has no payload, and its parser sends one late payload
after the completion (``DROP_LATE`` while the context lives, ``DROP_MISS`` after). Message 2
reuses the ID of message 0 once message 0 is finished, so it is allocated the same handle.
Message 3 has a third ID and finds the set full when both ways are taken. Handlers end in
any order. One ``rst_n`` pulse can come at any time. It clears the contexts and the
enable, while the handlers already running go on and send their done events later.

The context keeps the fields of the context word: header done, outstanding count,
completion held, completion dispatched, the held list and a release request. The release
engine is one rule per context, so requests are served in any order. Cover properties make
the run fail unless it reaches the completion without payloads that arrives while its header
handler still runs (held, then released by the header-done), the completion held behind a
running payload and released by the handler-done that zeroes the count (R2 of the design
review), a full set, a late payload, an ID reused after its context was freed, and a done
event of a handler from before ``rst_n`` discarded while disabled.

Pipeline model
--------------

One rule is one rising edge of ``clk`` with one input slot, chosen freely among an idle
slot, the next descriptor of either message (only while the reservation of two entries
holds), the done event of any running handler and a fetch of a parked request. The input
skid and the arbiter priorities are left open, so every order is explored.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Model
   * - 1
     - Event registered; the context macros sample the set. The read returns the word as it
       was before any write at the same edge.
   * - 2
     - Way words registered from the macro output.
   * - 3
     - Forwarding into the way words from the update results registered at edges 4, 5 and 6
       of older events, youngest first.
   * - 4
     - Update from the way words, with the previous event's update result forwarded. Hit,
       free way, action, entries taken, release request and append notice. A waiting replay
       takes the slot when the event does not dispatch and a dispatch credit is free.
   * - 5
     - Context write-back and pending-store write.

The pending store has entries 1 to 5 with a free map, and entry 0 means none. Lists use a
sentinel tail as the contracts between the units give it. The release engine takes one
request at a time from a FIFO of one entry, reads one entry per two cycles (address at one
edge, word registered at the next), holds one replay and frees an entry at the edge at which
its word is registered. Requests that find the FIFO full set a bit of the request vector,
and a fetch later takes an input slot to build the request again. A second vector marks the
messages with a payload release waiting or active. An idle slot without a dispatch credit
is also explored, so a replay can wait while appends go on.

The model runs with either of two hand-over designs (rules 3 and 4 below). In the first, an
append notice acts at edge 4 with the update result. In the second (``CLOSING_SLOT``), the
notice is registered and acts at edge 5 with the pending-store write, and a walk that has
reached its tail waits in a closing state. ``model/run.sh`` runs both.

Besides the four checks, the pipeline model checks that the update stage always sees the
context as every earlier event left it (against a copy updated in pipeline order), that the
engine never reads an entry at the edge at which it is written, never reads past the tail
it knows and never reads a free or unwritten entry, that no entry is taken twice or freed
twice, that no append notice is lost, and that the outstanding count never wraps (R4). The
count range of the model is the payload count of the message, so a wrap is a range error.
The model also names the cases it must reach as cover properties, and a case never reached
fails the run. Among them are an append at the edge at which the walk reaches its tail, a
notice to a request that the engine takes from the FIFO at that edge, a notice to a queued
and to a parked request, a fetch that finds the FIFO full, a replay waiting for a slot and
for a credit, a list ended by a descriptor and by a done event, a completion released by a
handler-done, a direct completion that frees the sentinel, a descriptor held back by a full
pending store, and a done event discarded while disabled.

Rules for the RTL
-----------------

These rules are what the pipeline model runs with. The contracts between the units were
silent on each of them. Rules 3 and 4 complete the hand-over that they describe, which as
written loses an append made at the edge at which the engine finishes (counterexample 1).

1. Forwarding. An event reads the macro at edge 1, and the write-back of an older event
   reaches the macro at its own edge 5. An update is therefore seen from the macro only by an
   event that reads five or more cycles later. An event two, three or four cycles behind
   takes it at compare from the update result register and its copies at edges 5 and 6, the
   youngest first. The event one cycle behind takes it at the update stage. Forwarding
   covers every way of the set (valid and tag too), because a header's free-way pick and a
   payload's hit depend on an allocation or a free one cycle ahead.
2. End of a list. A context with ``releasing`` set whose bit in the payload-release vector is
   clear has an empty list. The first event of that message to reach the update stage (a
   descriptor, a done event or a fetch) writes head equal to tail and clears ``releasing``.
   The bit is set when a payload release is requested and cleared by the engine when the
   release ends, which is never before the last replay of the list has left the engine for
   the update-stage output. A payload dispatched directly therefore cannot overtake the last
   replay.
3. Append notice. An append to a message whose bit is set sends the handle and the new tail
   to wherever the request is when the notice acts: the engine, the FIFO entry, or the
   request that the engine takes from the FIFO at that edge. A parked request needs none,
   because its fetch reads the tail from the context. One of two designs must then close the
   race between the notice and the end of the walk.

   a. Notice at edge 4, with the update result. If the engine would finish the same handle
      at that edge, it does not finish. It takes the new tail and goes on with the same
      release. The engine compares its read address with the edge-5 write address and waits
      one cycle when they match, because the notice makes the old tail readable one edge
      before the append writes it (counterexample 2).
   b. Notice registered at edge 4 and acting at edge 5, with the pending-store write. A walk
      at its tail enters a closing state. The closing state ends only at an edge where no
      replay of the message is still in the engine and no notice for it is in the edge-4
      register, and an ending notice reopens the walk with the new tail. The end is visible
      to the update stage in the same cycle, which then treats the list as ended (rule 2).
      No read stall is needed, since the write always comes first. The model checks this
      with the stall turned off.
4. Reads. The engine never reads the tail that it knows for a payload release and never
   reads an entry at the edge at which the pending store writes it. An engine that reads an
   entry ahead and discards the word when it turns out to be the tail must neither free nor
   replay that entry. The model does not include such a read.
5. Completion release. When the update stage requests a completion release (header-done with
   only the completion held and the count at zero, or the handler-done that takes the count
   to zero with the completion held), it writes completion held 0 and completion dispatched 1
   in the same update. The completion handler's done event then frees the context, and a
   payload that arrives in between is counted in ``DROP_LATE``. The engine reads the tail
   entry, replays the completion and frees the entry.
6. Requests. A request enters the FIFO if the FIFO is empty at that edge, and otherwise sets
   the handle's bit in the request vector. The engine takes a request only when idle. A
   fetch of a parked handle builds a payload release from the forwarded head and tail if the
   payload-release bit is set, and a completion release of the tail entry otherwise. If the
   FIFO is full again when the fetch reaches the update stage, the handle stays parked and is
   fetched again. A design that reserves the FIFO place when it issues the fetch needs no
   second fetch, which keeps the plan's one input slot per message.
7. Pending entries. Entries are taken at the update stage, lowest free first, from the map
   as registered, against the two reserved at admission. A descriptor is admitted while the
   free entries number at least two more than twice the descriptors in edges 1 to 3. A held
   payload takes two entries when the tail is 0 and one otherwise, and a held completion takes
   one when the tail is 0 and none otherwise. An entry freed at an edge is not taken at the
   same edge.
8. Disabled events. Enable is sampled when an event is accepted, and the discard mark travels
   with the event, so an event accepted while disabled changes no context and no load even
   if enable rises before it reaches the update stage.

Two rules are assumptions about the traffic. The interface specification states the first
and is silent on the second.

- Software sets enable only after every handler started before the last ``rst_n`` has ended
  and its done events have been accepted (counterexample 6 shows why).
- A message ID is reused only after the done event of the earlier message's completion
  handler has been accepted. A header that meets the earlier context is counted in
  ``PROTO_ERR``, and the payloads and completion that follow it join the earlier message,
  which the block cannot detect. Both models send traffic that keeps this rule.

Counterexamples and bench cases
-------------------------------

Each model has a constant for each rule above that a counterexample depends on (rows 3 and 4
with ``CLOSING_SLOT`` set). Turned off,
the model fails within a second (15 s for the liveness failure). Cycle numbers are those of
the model, counted from the edge at which the header is accepted. Its engine takes one cycle
to take a request and two per entry, so the bench cases sweep the late payload over every
cycle of the release, because the RTL engine may be faster or slower.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Rule off
     - Failure
     - Bench case
   * - 1. Notice holds the finish (rule 3a), ``NOTICE_HOLDS_FINISH``
     - The engine finishes the list at the edge at which P2 is appended behind P1. P2 sits in
       the old tail and no release owns it, so P2 and the completion are never dispatched.
     - One message, idle cores. Cycle 0 header H, cycle 3 payload P1 (held), cycle 4
       header-done of H, cycle 8 payload P2. Expected dispatches H, P1, P2, then C after the
       handler-done of P1 and P2. Repeat with P2 on every cycle from 4 to 14.
   * - 2. Read stall on the write address (rule 3a), ``STALL_ON_WRITE``
     - The engine, told of P2's new tail at edge 4, reads the old tail at edge 5 while P2 is
       written there, and replays the unwritten sentinel instead of P2.
     - As above with P2 at cycle 7. P2 must be dispatched with its own length and buffer
       pointer, and exactly once.
   * - 3. Closing state sees the registered notice (rule 3b), ``CLOSING_SEES_NOTICE``
     - The closing walk ends at the edge at which P2's notice acts, and P2 is left in a list
       that no release owns.
     - As case 1 with P2 at cycle 8.
   * - 4. Update stage sees the end in the same cycle (rule 3b), ``UPDATE_SEES_END``
     - P2 is appended in the cycle in which the closing walk ends, and its notice finds no
       release.
     - As case 1 with P2 at cycle 9.
   * - 5. Copy at edge 6 in the forwarding (rule 1), ``FORWARD_EDGE_6``
     - Header B reads the set at the edge at which header A's allocation is written, and sees
       way 0 free.
     - One set. Cycle 0 header A (way 0), cycle 4 header B of another message (way 1), cycle
       8 payload of A. Expected: both headers dispatched with handles of different ways, the
       payload of A with A's handle.
   * - 6. Software waits before enable, ``SOFTWARE_WAITS`` and ``ENABLE_RULE``
     - After ``rst_n``, enable is set while the header handler of a message started before
       the reset still runs. Its header-done reaches a context that is free or belongs to a
       new message with the same ID and handle.
     - Header H dispatched, ``rst_n`` pulsed while its handler runs, header-done of H sent
       while enable is 0: counted in ``EVENT_DROP`` and nothing else changes. Then enable, a
       new header with the same ID (same handle), and a payload. Expected: the payload is held
       until the new message's own header-done.
   * - 7. Handler-done releases the completion, ``ZERO_RELEASE`` (message model)
     - The completion held behind a running payload is never released (R2 of the design
       review), and the liveness check fails.
     - Header H, header-done, payload P1 dispatched, completion C held, handler-done of P1.
       Expected: C dispatched after the handler-done, then freed by its own handler-done.

Each row is a directed case for the testbench, in addition to the cases the design review
names.

What the models leave out
-------------------------

- The core selector, loads, the keep bit and core-free events, the handler table, the
  registers and the APB crossing. A done event is the end of a handler and nothing more.
- The hash (every message is in one set), ``DROP_FULL`` in the pipeline model, the
  initialization sweep after ``rst_n``, and the age rule of the arbiter (the input order is
  free, which covers it).
- In the pipeline model, a completion released by the header-done (both messages have
  payloads) and a message that has no payload. The message model covers both.
- The dispatch queue depth. A replay without a credit is explored, but descriptors are not
  stalled by credits.
- Sizes. The pipeline model has two messages of at most two payloads, five entries, a FIFO
  of one entry and an engine with one read in flight that serves one request at a time. A
  closing state beside a second walk, more reads in flight and reads ahead of the tail are
  not modelled, and an RTL engine that has them must still meet rules 2 to 4 for each. The
  message model is atomic per event and does not see the pipeline.
- One ``rst_n`` pulse per run and no ``apb_rst_n``.

Core picks in the bench's reference model
-----------------------------------------

The core selector and the registers are outside these models. The testbench's reference
model (``tb/phs_model.sv`` after the release 1.2 patch in ``eco/spill_off``) checks every
core pick instead, against the loads that it keeps
from the dispatches and the done events. A payload or completion follows ``THRESH.spill``
as it stood in the cycle before its dispatch was decided, and a value of 0 keeps it in its
message's preferred cluster at any load.

A ``THRESH`` write reaches the ``clk`` domain partway through its APB access, at a cycle
that the ports do not show. The model therefore keeps each write as a window that opens when
the access starts and closes at ``apb_pready``. A pick whose descriptor was accepted before
the window closed, and which was first offered on ``dsp_valid`` after it opened, may follow
either value. Every other pick is checked exactly against the one value in force, and
``CTRL.enable`` is treated the same way. A model that took the new value only at
``apb_pready`` would fail a correct design, because picks made between the write and the end
of the access already follow the new value. The ``spill_write`` case of the bench makes such
picks in both directions, from 0 to 5 and from 5 to 0.
