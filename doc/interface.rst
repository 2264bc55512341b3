Baltoro-PHS interface
=====================

Baltoro-PHS takes packet descriptors from the parser, finds the message context of each,
holds what arrives too early, picks a handler core and sends the descriptor, the core and
the handler entry to the cluster fabric. Completion events from the fabric return the
state of the handlers. This page gives every port, word format and register, and the
outcome wherever two requests meet on one address or resource. A testbench written from
this page alone must be able to check the block.

Ports
-----

All signals of the ``clk`` domain are sampled and launched on the rising edge of ``clk``.
The APB target is on ``apb_clk``. Every input goes to a flip-flop and every output comes
from a flip-flop, except that ``in_ready``, ``cmp_ready``, ``dsp_valid`` and
``apb_pready`` are ANDed with their domain's reset (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Packet clock, 1.20 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10.0 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Reset of the ``apb_clk`` domain, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - Descriptor offered
   * - ``in_ready``
     - out
     - 1
     - clk
     - Descriptor accepted at an edge where both are high
   * - ``in_desc``
     - in
     - 128
     - clk
     - Descriptor (format below)
   * - ``cmp_valid``
     - in
     - 1
     - clk
     - Completion event offered
   * - ``cmp_ready``
     - out
     - 1
     - clk
     - Event accepted at an edge where both are high
   * - ``cmp_event``
     - in
     - 48
     - clk
     - Completion event (format below)
   * - ``dsp_valid``
     - out
     - 1
     - clk
     - Dispatch offered
   * - ``dsp_ready``
     - in
     - 1
     - clk
     - Dispatch taken at an edge where both are high; acts in the same cycle
   * - ``dsp_desc``
     - out
     - 128
     - clk
     - Dispatched descriptor
   * - ``dsp_core``
     - out
     - 6
     - clk
     - Core that runs the handler
   * - ``dsp_ctx``
     - out
     - 9
     - clk
     - Context handle ``{way[1:0], set[6:0]}``, returned in the completion event
   * - ``dsp_handler``
     - out
     - 64
     - clk
     - Handler address for the descriptor's kind
   * - ``dsp_window``
     - out
     - 64
     - clk
     - Memory window of the handler entry
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb_clk
     - Byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - apb_clk
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - Ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - The access was refused and had no effect
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - Scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - Scan chain outputs; 0 in the RTL, connected when the chains are stitched

Both valid/ready links follow the usual rule: the sender holds valid and data until the
transfer. ``in_ready`` and ``cmp_ready`` come from registers and may fall while valid is
high. ``dsp_valid`` never falls without a transfer, and ``dsp_desc`` and the other
dispatch fields stay stable while ``dsp_valid`` is high and ``dsp_ready`` is low.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [23:0]
     - message ID
     -
   * - [25:24]
     - kind
     - 0 header, 1 payload, 2 completion, 3 reserved
   * - [39:26]
     - length
     - bytes
   * - [79:40]
     - buffer pointer
     -
   * - [85:80]
     - handler index
     - header only; entry of the handler table
   * - [127:86]
     - header bits
     - header only; passed on unchanged

A header is dispatched whole, as it was received. A payload or a completion is
dispatched with its message ID, kind, length and buffer pointer in the same positions and
bits [127:80] zero, whether it was held or not.

Completion event
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [1:0]
     - type
     - 0 header-done, 1 handler-done, 2 core-free, 3 reserved
   * - [7:2]
     - core
     - core that ran the handler
   * - [16:8]
     - handle
     - ``dsp_ctx`` of the dispatch: way [16:15], set [14:8]
   * - [40:17]
     - message ID
     -
   * - [41]
     - keep
     - 1: the done event leaves the core's load unit taken; a core-free follows
   * - [47:42]
     - reserved
     - ignored

A header-done reports that the header handler has ended; a handler-done reports the end
of a payload or completion handler. Each of them also frees one load unit of its core,
unless keep is 1. A core-free frees one load unit and touches no context. The fabric
sends a core-free only after a done event whose keep bit was 1, for example after it
aborted a payload handler and still has to drain the core.

Handler table entry
-------------------

The table has 64 entries of 256 bits, written over APB and read by the dispatch.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - header handler address (``dsp_handler`` of a header)
   * - [127:64]
     - payload handler address
   * - [191:128]
     - completion handler address
   * - [255:192]
     - memory window (``dsp_window`` of every kind)

Each dispatch uses the entry named by the handler index of its message's header.

Scheduling rules
----------------

Messages
~~~~~~~~

A context is found by the message ID. The set is ``ID[6:0] ^ f``, where, with
``t = ID[23:7] ^ seed[16:0]``, ``f = t[6:0] ^ t[13:7] ^ {4'b0, t[16:14]}``. The tag is
``ID[23:7]``. The table has 128 sets of four ways, and a free way is taken lowest way
first.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Arrival
     - Context state
     - Action
   * - header
     - no context, free way
     - allocate; dispatch the header
   * - header
     - no context, set full
     - discard, count ``DROP_FULL``
   * - header
     - context of the same ID
     - discard, count ``PROTO_ERR``
   * - payload or completion
     - no context
     - discard, count ``DROP_MISS``
   * - payload
     - completion held or dispatched
     - discard, count ``DROP_LATE``
   * - payload
     - header not done, or payloads held
     - hold; outstanding count + 1
   * - payload
     - header done, nothing held
     - dispatch; outstanding count + 1
   * - completion
     - completion already held or dispatched
     - discard, count ``PROTO_ERR``
   * - completion
     - header not done, or outstanding count not zero
     - hold
   * - completion
     - header done, count zero
     - dispatch

The outstanding count is the number of the message's accepted payloads whose handlers have
not ended, held ones included. A held payload is released in order once the header is
done. A held completion is released once the header is done and the count is zero, so the
completion handler always runs alone and last. The handler-done of the completion handler
frees the context. A message has at most 8,191 payloads accepted and not ended, held
ones included. A message ID may be used again only after the done event of the
earlier message's completion handler has been accepted. A header that still meets the
earlier context is counted in ``PROTO_ERR``, and the payloads and completion that follow
it join the earlier message, which the block cannot detect.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Event
     - Context state
     - Action
   * - header-done
     - header not done
     - mark the header done; preferred cluster := cluster of the event's core; release
       what is held
   * - header-done
     - header already done
     - count ``PROTO_ERR``; context unchanged
   * - handler-done
     - completion dispatched
     - free the context
   * - handler-done
     - count not zero
     - count - 1; at zero with a completion held, release it
   * - handler-done
     - count zero, completion not dispatched
     - count ``PROTO_ERR``; context unchanged
   * - header-done or handler-done
     - handle invalid, or its tag or set does not match the message ID
     - count ``EVENT_DROP``; context unchanged
   * - reserved type, or core not below ``NUM_CORES``
     - any
     - count ``EVENT_DROP``; nothing changes, loads included

A header-done or handler-done with keep 0 frees its core's load unit even when its
context does not match, because the handler did run on that core.

Cores
~~~~~

``NUM_CORES`` is a multiple of 8 from 32 to 64, fixed when the block is built and read
from ``ID[7:0]``. There are ``NUM_CORES`` cores in eight clusters of ``NUM_CORES / 8`` cores each; core
``c`` is in cluster ``c / (NUM_CORES / 8)``. The load of a core is the number of handlers
dispatched to it and not yet ended, six bits. A dispatch decided for a core already at 63,
and a free of a core at 0, leave the load unchanged and count one each in ``LOAD_ERR``,
unless a dispatch and a free of that core meet in the same cycle. The load of a cluster is
the sum of its cores' loads.

- A header takes the least-loaded core of the least-loaded cluster.
- A payload or completion takes the least-loaded core of its message's preferred
  cluster, unless that core's load is at or above ``THRESH.spill``; it then takes the
  least-loaded core of the least-loaded cluster.
- With ``THRESH.spill`` at 0, spilling is off. Every payload and completion takes the
  least-loaded core of its message's preferred cluster, whatever its load, and a
  dispatch to a core at 63 counts in ``LOAD_ERR`` as at any other threshold. Release 1.2
  brings this rule. In releases 1.1 and earlier a threshold of 0 spills every payload
  and completion, because every load is at least 0.
- Ties go to the lowest index.
- A pick counts every earlier dispatch decision, including the one of the cycle before.
  Two headers on consecutive cycles after reset therefore go to core 0 and to core
  ``NUM_CORES / 8``, the first core of cluster 1, because the first header makes
  cluster 0 the more loaded one.

The load is taken when the dispatch is decided, six cycles after the descriptor was
accepted and one cycle before ``dsp_valid`` can rise, not at the dispatch transfer. A done
event or a core-free frees its load unit when it leaves the update stage. A pick sees
every earlier pick and every load unit freed by an earlier event, but not one freed in
the cycle of its own request (a replay that fills the slot of a done event), so exact core
choices under load depend on that timing and a bench checks them only in idle cases.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

One event, descriptor or completion, enters the pipeline per cycle. Completion events
take precedence over descriptors. A descriptor that has waited at the head of the input
register for ``THRESH.age`` cycles, and for at least two, takes the next slot ahead of
them, so ages 0, 1 and 2 act alike. The event input register holds two entries, so a
completion event always enters ahead of every descriptor accepted at the same edge or
later, at any age. The context fetch of a release request that found the request queue
full ranks after completion events and before descriptors. Replays of held descriptors take no input slot. A payload whose
header is done, with an idle core and no other traffic, shows ``dsp_valid`` seven cycles
after the edge at which it was accepted.

A descriptor leaves the two-entry input register only while a dispatch-queue credit and
two pending-store entries can be reserved for it, so ``in_ready`` falls once that register
is full, when the fabric stops taking dispatches or the pending store is full. After
``dsp_ready`` falls, at most ten more descriptors are accepted: eight for the dispatch credits and two in the input register. The pending
store has 1,023 entries (entry 0 is never used). A message with held payloads also keeps
one entry as the tail of its list until its completion is written into it.
Admission counts the free entries that a pool of 16 holds ready, so ``in_ready`` can also
fall for a few cycles while the pool refills and the store still has free entries.
``cmp_ready`` never depends on the dispatch side or on the pending store.

Registers
---------

Every register lives in the ``clk`` domain. Each APB access crosses to the ``clk`` domain
and back, so it takes five ``apb_clk`` cycles, its setup phase included, or six when its
setup phase comes right at the edge that ended the access before it. ``apb_pready`` is
high in the last of them. An ``HT_WRITE`` also waits for its table cycle. Bits that are not named read 0 and
ignore writes. A write applies ``apb_pstrb`` byte by byte. An access to an address that
is not listed, and a write to a read-only register, end with ``apb_pslverr`` and have no
effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] enable, reset 0
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ready (the initialization sweep has ended; the APB side sees the sweep end up
       to three ``apb_clk`` cycles after ``cmp_ready`` rises, so software polls
       ``STATUS.ready``), [1] idle (no event in the
       pipeline, no descriptor held, no release waiting, dispatch queue empty; the tail
       entry that a list keeps after its release does not count), [2] enable,
       [25:16] number of valid contexts
   * - 0x008
     - ``THRESH``
     - RW
     - [5:0] spill, reset 8 (0 turns spilling off); [12:8] age, reset 16
   * - 0x00C
     - ``SEED``
     - RW
     - [16:0] hash seed, reset 0; see Hash seed
   * - 0x010
     - ``HT_WRITE``
     - RW
     - [5:0] entry, reset 0; a write copies ``HT_DATA0`` to ``HT_DATA7`` into that entry.
       Reads return the last entry written
   * - 0x020 + 4k
     - ``HT_DATAk``
     - RW
     - k = 0 to 7: bits [32k+31:32k] of the entry to write, reset 0
   * - 0x040
     - ``DESC_IN``
     - RO
     - descriptors accepted
   * - 0x044
     - ``DISPATCH``
     - RO
     - dispatch transfers
   * - 0x048
     - ``HELD``
     - RO
     - descriptors held in the pending store. A payload that arrives while the last
       replays of its list are still under way is held behind them, so this count depends
       on timing; ``REPLAY`` equals it once the block is idle
   * - 0x04C
     - ``REPLAY``
     - RO
     - held descriptors released to the dispatch
   * - 0x050
     - ``DROP_FULL``
     - RO
     - headers discarded, set full
   * - 0x054
     - ``DROP_MISS``
     - RO
     - payloads and completions discarded, no context
   * - 0x058
     - ``DROP_LATE``
     - RO
     - payloads discarded after their completion
   * - 0x05C
     - ``EVENTS``
     - RO
     - completion events accepted
   * - 0x060
     - ``EVENT_DROP``
     - RO
     - completion events discarded (disabled, no context, reserved type, core out of
       range)
   * - 0x064
     - ``PROTO_ERR``
     - RO
     - protocol errors: reserved kind, second header, second completion, unexpected
       done event
   * - 0x068
     - ``LOAD_ERR``
     - RO
     - dispatches decided for a core at 63 and frees of a core at 0
   * - 0x0FC
     - ``ID``
     - RO
     - [7:0] ``NUM_CORES``, [31:8] 0x504853

Counters are 32 bits wide, wrap, and are cleared only by ``rst_n``. An increment shows
in a read one cycle after its event.

While ``CTRL.enable`` is 0, no descriptor is accepted, and completion events are accepted
and discarded (``EVENT_DROP``) without changing any context or load. Enable is sampled
when an event is accepted, so an event accepted while disabled is discarded even if
enable rises before it reaches the update stage. Software sets enable
only after every handler started before the last ``rst_n`` has ended and its events have
been delivered. Clearing enable stops new descriptors at once, and the completion events
accepted after that are discarded like any other event while disabled, so software
clears enable only when no handler runs and ``STATUS.idle`` is 1, for example before a
seed change.

Hash seed
~~~~~~~~~

A write to ``SEED`` is judged in the ``clk`` domain when it is applied. It takes effect
only if enable is 0, the block is idle and no context is valid; otherwise it ends with
``apb_pslverr`` and the seed keeps its value.

Handler-table write
~~~~~~~~~~~~~~~~~~~

A write to ``HT_WRITE`` is performed in the first cycle in which the dispatch does not
read the table, and ``apb_pready`` follows it. The entry changes whole in that cycle. The
entry written is ``HT_WRITE[5:0]`` after the write's byte strobes, so a write with
``apb_pstrb[0]`` at 0 copies the data into the entry written before. Because the table
keeps its contents through ``rst_n``, a write that the table has taken when ``rst_n``
falls keeps its effect although the access ends with ``apb_pslverr``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two events of one message on consecutive cycles
     - The second sees the context as the first updated it, at any spacing.
   * - A payload and its message's header-done
     - They take effect in the order they entered the pipeline. A payload ahead of the
       header-done is held and then released by it. A payload after it is dispatched at
       once if nothing is held, else held behind what is.
   * - A replay and an append to the same list
     - The appended descriptor is released after every entry ahead of it, in arrival
       order, by the same release.
   * - A completion event that frees a context, and a header for the same set
     - In pipeline order. A header accepted at the same edge as the freeing event or later
       enters after it at any ``THRESH.age`` and may take the freed way; one that enters
       before sees the way taken.
   * - An increment and a decrement of one core's load in one cycle
     - Both take effect; the load is unchanged.
   * - An APB handler-table write and a dispatch read of the same entry
     - A dispatch whose table read comes before the write cycle gets the old entry, one
       after it the new entry. No dispatch gets a mixture.
   * - A counter read and its increment in the same cycle
     - The read returns the value before the increment, and the increment is kept.
   * - A hash-seed write while a context is valid
     - Refused with ``apb_pslverr``; the seed keeps its value.
   * - A completion event and a descriptor offered in the same cycle
     - The event enters first. A descriptor that has waited at the head of the input
       register for ``THRESH.age`` cycles, and for at least two, enters ahead of the
       events accepted after it.
   * - A ``THRESH`` write and a pick
     - Each pick follows exactly one value of ``THRESH.spill``, the one in force in the
       cycle before its dispatch is decided. The new value is
       applied in the ``clk`` domain partway through the APB access, so a pick made between
       the start of the access and ``apb_pready`` may follow either value, and every pick
       after ``apb_pready`` follows the new one.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk`` domain. Each
reset is taken asynchronously and released on its own clock through a synchronizer.

With ``rst_n`` low, the pipeline, contexts, pending store, loads, dispatch queue,
counters and registers return to their defaults, and ``in_ready``, ``cmp_ready`` and
``dsp_valid`` are low from the moment the reset falls until the synchronous reset has
cleared the logic behind them, four ``clk`` edges after ``rst_n`` rises. After ``rst_n``
rises, an initialization sweep of 128 cycles marks every context invalid. The ports stay not ready
until it has ended. ``CTRL.enable`` is then 0, so ``cmp_ready`` rises and ``in_ready``
stays low until software sets enable. The handler table keeps its contents. An APB access
during the reset or the sweep takes at most four ``apb_clk`` cycles, its setup phase
included, ends with ``apb_pslverr`` and has no effect, except a read of ``STATUS``, which
returns 0 and no error. An access in flight when ``rst_n`` falls ends with ``apb_pslverr``, or normally
with the ``clk`` side's answer if that came before the reset. The ``clk`` side decides an
access once, and a request still high when its reset ends is not taken again. The APB
side takes an answer two ``apb_clk`` edges after it arrives, so an access ends normally
with its answer whenever ``rst_n`` falls less than two ``apb_clk`` cycles before the edge
at which ``apb_pready`` would have risen without the reset.

With ``apb_rst_n`` low, only the APB bus interface is reset, and ``apb_pready`` is low
until four ``apb_clk`` edges after the reset rises. The ``clk`` domain keeps its registers
and keeps running. An access in flight when ``apb_rst_n`` falls is not completed on the
bus. A write that the ``clk`` domain had already applied keeps its effect, and one that
it had not reached is never applied. A handler-table write that the ``clk`` domain has
taken is performed even if ``apb_rst_n`` falls first, with the ``HT_DATA`` words that it
was taken with. An access that starts after ``apb_rst_n`` is taken by the ``clk`` domain
only once that write has been performed, so it can wait as long as a handler-table write
does, and it is always answered by its own decision.

A pulse of any length resets its domain, whether or not the domain's clock runs while
it is low. After either reset ends, an access in the first ``apb_clk`` cycle is served
normally. After ``rst_n`` that first access still falls in the 128-cycle sweep, so it ends with
``apb_pslverr`` (a ``STATUS`` read returns 0 without error). No port accepts a transfer
while the logic behind it is in reset.

Scan
----

In scan shift, ``test_mode`` and ``scan_en`` are 1, ``rst_n`` and ``apb_rst_n`` are held
at 1 and both clock ports carry the shift clock. There are eight chains, ``scan_in[i]`` to
``scan_out[i]``, each within one clock domain: chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``apb_clk`` flops, and the two reset synchronizers are left out. Each scan flop
passes its inverted output to the next, so a bit comes out of a chain of n flops after n
shift edges, inverted n times. ``scan_out[i]`` is the last stage ANDed with ``test_mode``,
so it is 0 in functional use, where ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored. The chain lengths follow from placement and are listed with the
netlist.
