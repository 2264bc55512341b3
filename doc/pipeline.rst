Pipeline micro-architecture
===========================

Every event, a descriptor or a completion event, takes the same path through the lookup
(``phs_lookup``) and the context update (``phs_ctx_update``). The lookup picks one event a
cycle, reads its set from the four way macros and compares the tags. The update applies the
event to its context in one cycle and decides what happens to it. Payloads and completions
that arrive too early are written into the pending store (``phs_pending``), and the release
engine (``phs_release``) replays them in order into slots whose own event does not dispatch.
From edge 4 on, a dispatch goes through the core selector and the dispatch queue as the plan
describes. The rules that these units follow are those of "Baltoro-PHS interface" (Scheduling
rules) and of "Protocol models" (Rules for the RTL).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 7 24 69

   * - Edge
     - Register
     - Contents and work before the edge
   * - 0
     - Input registers
     - Two entries per port (``phs_skid``). An event is stored with its discard mark
       (enable was 0 when it was accepted)
   * - 1
     - ``read_slot``
     - Arbiter choice, set and handle way. The set goes straight to the four macros, which
       sample it at this edge
   * - 2
     - ``compare_slot``, way words
     - The four way words from the macros, and whether the event has the set and tag of
       each of the four events ahead of it
   * - 3
     - Lookup result
     - Hit, way, context word with forwarding, valid bits of the set, payload-release bits
       of the set
   * - 4
     - Update result
     - New context word, dispatch entry, pending write, release request, append notice,
       counter pulses, and the forwarding select for the next event
   * - 5
     - Macros, copies
     - Context write-back and pending write. The update result is copied at edges 5 and 6
       for the forwarding

Input registers and arbiter
---------------------------

Each port has a two-entry register. ``in_valid`` and ``cmp_valid`` only set valid bits, and
an empty entry loads the port data whenever ready is high, behind its own clock gate.
Ready is a flop loaded with "fewer than two entries after this edge", so it is computed a
cycle ahead and never depends on the take side. ``in_ready`` also needs the sweep to be
over and enable set, and ``cmp_ready`` needs only the sweep to be over.

The arbiter grants one slot per cycle in this order:

1. a descriptor that has waited at the head of its register for ``THRESH.age`` cycles and
   for at least two, so that every event accepted before it has gone first (the event
   register holds two),
2. a completion event,
3. a fetch of an overflowed release request,
4. a descriptor.

A descriptor is granted only with a dispatch credit (two when the release engine takes one
in the same cycle) and only while the pending store can reserve two entries for it. A
completion event needs neither.

After ``rst_n`` the lookup writes zero into all four ways of one set per cycle, 128 cycles
in all, and reports ``init_done`` when it has finished. The update stage is idle during
the sweep, so the sweep has the macro write port to itself.

Hash and context read
---------------------

A descriptor's set is ``ID[6:0] ^ t[6:0] ^ t[13:7] ^ {4'b0, t[16:14]}`` with
``t = ID[23:7] ^ seed``, computed from the head of the descriptor register before edge 1. A
completion event and a fetch carry their handle, so their set and way come from it. For a
completion event, stage 1 also checks that the hash of its message ID gives the handle's set
(``set_ok``); the tag is checked against the way word at compare.

Forwarding
----------

An event reads the macros at edge 1, and an update is written back at the edge 5 of its own
event. A read and a write of one word at the same edge return the old word, so an event sees
from the macros only the updates of events at least five cycles ahead of it. The four
closer ones are forwarded.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Event ahead by
     - Taken from
     - Where
   * - 1 cycle
     - Update result register
     - Update stage, through the registered forwarding select
   * - 2 cycles
     - Update result register
     - Compare stage
   * - 3 cycles
     - Copy at edge 5
     - Compare stage
   * - 4 cycles
     - Copy at edge 6
     - Compare stage

Stage 1 compares the event's set and tag with those of the four events ahead and registers
the results, so the compare stage needs only the way and the write flag of each forwarding
source. The tag of an event three or four ahead is that of its written word. One or two
ahead, it is the message ID's tag of a descriptor or a completion event, and for a fetch,
which carries no message ID, the tag of the context word that the fetch read (the word
selected by its handle at compare, or the compare result one stage later). Two tests are
used. A descriptor takes the youngest written update with its own set
and tag, which is the same message. A completion event or a fetch takes the youngest written
update of its own set and way. In both cases every way of the set that any of the three
sources wrote is marked stale: its macro word no longer counts for the tag compare, and its
valid bit comes from the youngest source. That gives the header's free-way pick and the
payload's hit the state of every way, as rule 1 of "Protocol models" requires.

The event one cycle ahead is merged in the update stage. When that event updates, it also
registers whether the event behind it (then in compare) has the same message or handle, so
the update stage gets its select from a flop and chooses between the two words. The flags
that the decisions need (count zero, count one, tail zero, list held, count plus one and
minus one) are computed from both words in parallel and selected afterwards. The valid bit
of the way that the event ahead wrote is corrected in the same way before the free-way pick.

Context word
------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Use
   * - [0]
     - valid
     -
   * - [17:1]
     - tag
     - ``ID[23:7]``; ``ID[6:0]`` is recovered from the set and the tag
   * - [23:18]
     - handler index
     - From the header
   * - [26:24]
     - preferred cluster
     - Written by the header-done
   * - [39:27]
     - count
     - Payloads accepted and not ended, held ones included
   * - [40]
     - header done
     -
   * - [41]
     - completion held
     -
   * - [42]
     - completion dispatched
     - Set when the completion is dispatched or its release is requested
   * - [52:43]
     - head
     - First held payload
   * - [62:53]
     - tail
     - Sentinel or completion entry, 0 for none
   * - [63]
     - releasing
     - A payload release was requested and has not been seen to end

Update stage
------------

The update stage decides from the merged context and the event which of the actions of
"Baltoro-PHS interface" applies, and registers the results at edge 4. A header miss takes the
lowest free way and starts a context with only valid, tag and handler index set. Every event
that finds ``releasing`` set while the release has ended (see Release engine) first writes
head equal to tail and clears ``releasing``, so it then sees an empty list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Registered at edge 4
   * - Dispatch
     - Entry to the dispatch, request to the core selector; a header dispatches whole, a
       payload or completion with bits [127:80] zero
   * - Hold
     - Pending write, entries taken from the pool, and an append notice when the message has
       a release in progress
   * - Release request
     - Handle, head, tail, message ID, handler index, preferred cluster and kind (payloads
       or completion)
   * - Any event
     - Load unit freed for the core selector (done events without keep, core-free),
       counter pulses, credit return for a descriptor that did not dispatch

When the event does not dispatch and the release engine offers a replay, the replay takes
the dispatch entry, the core selector request and the handler-table read of that cycle. A
header-done with payloads held requests a payload release and sets ``releasing``. A
header-done with only the completion held and the count at zero, and the handler-done that
takes the count to zero with the completion held, request a completion release and write
completion held 0 and completion dispatched 1 at once, so the completion handler's own done
event frees the context.

Pending store
-------------

An entry is named ``{bank[2:0], row[6:0]}``. Each of the eight banks is one 128-word macro,
and a word holds ``{next[9:0], buffer pointer[39:0], length[13:0]}``. Entry 0 is never free,
so a pointer of 0 means none. The store takes one write at edge 5 (from the update result)
and one read for the release engine per cycle.

A context's list runs from head up to, but not including, tail. The tail is a sentinel
that is taken but not written, or the completion's entry, so every append is exactly one
write.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Update
   * - Payload held, tail 0
     - Take A and S. Write A = {payload, next S}. Head A, tail S
   * - Payload held, tail S
     - Take S'. Write S = {payload, next S'}. Tail S'
   * - Completion held, tail 0
     - Take X. Write X = {completion}. Head and tail X
   * - Completion held, tail S
     - Write S = {completion}. Tail stays S
   * - Completion dispatched at once, tail S
     - Free S. Head and tail 0

For example, a message whose header is not yet done receives P1 and P2 with entries 5, 9
and 12 in the pool. P1 takes 5 and 9 (head 5, tail 9, entry 5 points to 9), and P2 writes
entry 9 and takes 12 (tail 12).

Free entries are bits of a 1,024-bit free map in flops. A two-step search moves them into a
pool of 16: a registered flag per group of 32 bits names the lowest group with a free entry,
and in the next cycle the lowest free bit of that group is taken, cleared and appended to
the pool, one entry per cycle. The update stage takes the first one or two pool entries
directly. Frees come from the update stage (a sentinel) and from the release engine (each
replayed entry), two per cycle at most. A freed entry is decoded into a registered group and
bit mask and set in the map one cycle later, and the searched group is also kept as a
one-hot register, so that neither the set nor the clear of the map passes through a
1,024-bit decode in the cycle that drives the map.

The arbiter reserves two entries for every descriptor it admits, and the reservation is
returned one cycle after the descriptor leaves the update stage. A descriptor is admitted
only while the pool holds at least two entries more than the reservations. Because a
descriptor takes at most two entries, the update stage always finds them.

Dispatch credits
----------------

The dispatch queue has eight credits. The arbiter takes one for every descriptor it admits,
and the update stage returns it for a descriptor that does not dispatch. The release engine
banks credits for the replays in its buffer, one per cycle and never more than it holds
replays for, and offers a replay only with a banked credit. A replay that takes its slot
spends that credit.

Release engine
--------------

Requests come from the update result. A request enters a FIFO of four when it has room,
counting the places reserved for fetches, and otherwise sets the handle's bit in a 512-bit
overflow vector. A fetch takes the lowest set overflow bit as an input slot, only while the
FIFO can reserve a place for it. Its update stage rebuilds the request from the context (a
payload release when a payload release is in progress, a completion release of the tail
entry otherwise), and that request always finds its place. A second 512-bit vector marks
the messages with a payload release waiting or active. Its bit is set with the request and
cleared when the release ends.

A payload release walks from head to the tail it knows, one read per cycle. The next read
address comes from the ``next`` field of the word just read. The engine never reads its tail
and never reads an entry at the edge at which the pending store writes it (rule 4 of
"Protocol models"). Each word read goes into a replay buffer of three, with the message ID,
kind, handler index, cluster and handle of the request, and its entry is freed. A completion
release reads the tail entry once and is then done.

Append notices arrive with the update result at edge 4 and are applied at edge 5 to the
walk, the closing slot or the FIFO entry of that handle, including a request that the walk
takes from the FIFO at that edge. A parked request needs none, because its fetch reads the
tail from the context.

A walk that reaches its tail moves to a closing slot, and the engine starts the next
request. The closing slot ends the release in the first cycle in which none of its replays
is left in the buffer or in flight and no append notice for it is in the update result. In
that cycle the engine shows the handle on its ending outputs, and at the following edge it
clears the handle's bit. An event of that message in the update stage in that same cycle
already takes the release as ended, because after that edge the bit is clear. An append
notice for the closing slot instead sends it back to walk from its old tail to the new one.

This is rules 2 and 3 of "Protocol models" with one difference of timing. The model clears
the bit at the edge at which the last replay leaves, and an append at that edge stops the
finish. Here the finish is decided one cycle later from registered notices only, so no
combinational path runs from the update decision into the engine. In both forms the event
that sees the list end comes after the last replay, and an append that meets the finish
keeps the release going.

Trial synthesis
---------------

Each unit was synthesized alone with Yosys and abc (``abc -D 1200``) to the yield-approved
RVT cells at SS and timed with OpenSTA without wires, with unit ports at zero delay and the
macros at their typical Liberty. The figures show whether the logic depth fits the 1,164 ps
left after the setup uncertainty. They are estimates and no substitute for the placed
timing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 16 40

   * - Unit
     - Cells
     - Flops
     - Worst path
     - Notes
   * - Lookup
     - 3,805
     - 1,370
     - 624 ps
     - Both input registers included; macro address out at 481 ps
   * - Context update
     - 2,181
     - 422
     - 693 ps
     - Handler-table index out at 696 ps
   * - Pending store
     - 8,732
     - 1,235
     - 997 ps
     - Free map, search and pool; the eight macros are not counted
   * - Release engine
     - 9,226
     - 1,791
     - 947 ps
     - Two 512-bit vectors, FIFO, walk and replay buffer

The tightest loop is the chained read of a payload release: macro read (218 ps in the
Liberty, 240 ps with the derate), bank select, the compare with the tail and the write
address, and the next address back to the eight banks. Synthesized together, the pending
store and the release engine reach the last gate before the address pins in 624 ps. Together
the two units are well above the 7,000 cells that "Baltoro-PHS plan" (Implementation)
estimates for them, mostly because of the 1,024-bit free map and the two 512-bit vectors
of the release engine.
