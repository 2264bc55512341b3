Baltoro-PHS plan
================

Baltoro-PHS is the packet-to-handler scheduler of one 400G port of the handler NIC. The
chip has two copies, one per port. The parser sends it a descriptor for every packet, and
the block finds or allocates the message context, holds payloads and completions that
arrive too early, picks a handler core and sends the descriptor, the core and the handler
entry to the cluster fabric. The fabric returns completion events that update the
contexts and the core loads. Software reaches the thresholds, the hash seed, the handler
table and the counters over APB.

The block is hardened flat as one level, ``baltoro_phs``, on ASAP7 with the fab's
yield-approved cell list. At about 48,000 placed cells and 13 SRAM macros it is small
enough for a flat run, and a partition would add views and budgets without helping any
path.

The ports, word formats, registers and the outcome of every pair of colliding requests
are given in "Baltoro-PHS interface". The units and their pipeline are described in
"Pipeline micro-architecture", and the message and pipeline protocols are checked as
described in "Protocol models". This page gives the design decisions and the budgets
behind them.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.20 ns (833.3 MHz)
     - Packet clock at SS, 0.63 V, 100 C. Every unit and every register except the APB
       bus interface
   * - ``apb_clk``
     - 10.0 ns (100 MHz)
     - APB bus interface only, asynchronous to ``clk``

Both clocks carry 36 ps of setup and 8 ps of hold uncertainty, and timing uses 5% OCV.
There are two modes. In ``func`` both clocks run as above. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clock ports carry the 100 MHz shift clock.

The registers live in the ``clk`` domain, and each APB access crosses as one four-phase
request and acknowledge with a two-flop synchronizer each way. Every crossing path is
bounded by ``set_max_delay`` of one ``clk`` period.

Each domain has its own reset synchronizer. Two flops are cleared asynchronously by the
reset port and released on the domain's clock. Two more flops retime their output before
it drives any synchronous reset, so both the assertion and the release of every
synchronous reset happen at a clock edge and are timed. The ready and valid outputs are
gated by both outputs. The first falls at once with the reset, and the retimed one holds
the gate closed until the synchronous reset has cleared the port's flops. A pulse that
holds no clock edge, or a release before the clock starts, ends the first output two
edges before the synchronous reset has acted, so the first output alone would open the
ports on stale flops. So no port accepts a transfer while the logic behind it is in
reset. ASAP7 has no scan flop with an asynchronous reset, which is why all
other flops are reset synchronously. In ``test_mode`` both synchronizer outputs follow the
reset port, so the reset stays controllable during scan.

A reset of one domain alone behaves as "Baltoro-PHS interface" states under Resets. In
short, ``rst_n`` alone returns the whole ``clk`` domain to its defaults (contexts, pending
store, loads, dispatch queue, registers and counters) but keeps the handler table. A
sweep of 128 cycles then marks the 512 contexts invalid, with the ports held not ready,
and the block comes out of it with enable at 0. An APB access during the reset or the
sweep takes at most four ``apb_clk`` cycles, its setup phase included, ends with
``apb_pslverr`` and has no effect, except a read of ``STATUS``. Completion events are
discarded while enable is 0, and software sets enable only after the handlers started
before the reset have drained, so a late event can never match a re-allocated context.
``apb_rst_n`` alone resets only the APB bus interface while the ``clk`` domain keeps its
registers and keeps running. Each side clears its handshake flops while the other side is
in reset, so a reset of either side can neither create an access nor lose one that the
``clk`` side has already applied. The ``clk`` side's own reset leaves its request
synchronizer running and marks the request as seen, so a request that is still high when
that reset ends is not decided again.

Throughput
----------

One event enters the pipeline per cycle, either a descriptor or a completion event. A
128-byte packet needs its descriptor and one completion event (header-done or
handler-done), so two slots carry 1,024 bits and the block sustains

  1,024 bits / 2 cycles = 512 bits per cycle, and 512 bits x 833.3 MHz = 426.7 Gb/s,

which is 6.7% above the 400 Gb/s line rate. At line rate the block sees
400 Gb/s / 1,024 bits = 390.6 M packets/s, or 0.469 packets per cycle, and these use
2 x 0.46875 = 0.9375 of the slots. Only 0.0625 of a slot per cycle is left over.

That margin decides how held descriptors are released. A replay takes no input slot. It
enters after the update stage, in a cycle whose own event does not dispatch (a completion
event, or a descriptor that is held or discarded), and then goes through the core
selector and the dispatch queue like a direct dispatch. A release request waits with its
fields (handle, head, tail, preferred cluster, handler index and message ID) in a small
FIFO, and it costs nothing at the input. Only a request that finds the FIFO full sets a
bit of a 512-bit vector, and serving that bit later takes one input slot to fetch the
context. The cost is one slot per overflowing request, never one per packet.

The FIFO matters most for short messages. A message of n packets uses 2n slots, and one
extra slot per message gives a rate of n / (2n + 1) packets per cycle. That stays at or
above 0.469 only from n = 8 (8 / 17 = 0.471, 401.6 Gb/s). A three-packet message raises
two release requests, one for its payload and one for its completion, so with a slot per
request it would need 8 slots for 3 packets, or 320 Gb/s.

The testbench measures throughput with the runs below. The sustained workload also gives
the switching activity for the power analysis.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Traffic
     - Passes when
   * - ``+test=workload``
     - 2,000 messages of three 128-byte packets (header, payload, completion) with
       consecutive message IDs, offered back to back whenever ``in_ready`` is high. The
       fabric model holds ``dsp_ready`` high and returns header-done 24 cycles, a payload's
       handler-done 48 cycles and a completion's handler-done 16 cycles after the dispatch
       transfer. Every payload and completion is held, because each arrives long before
       its header-done.
     - ``FIGURE dispatch_gbps`` (1,024 bits per dispatch, from the first dispatch to the
       last) is at least 400
   * - ``+test=long_message``
     - One message whose header handler runs 300 cycles, then 1,000 payloads offered at
       line rate (15 in every 32 cycles) with 48-cycle handlers. About 145 payloads are
       held when the header-done arrives, and later ones are appended while the release
       runs.
     - Every payload is dispatched in arrival order, at 400 Gb/s or more from the
       header-done to the last dispatch
   * - ``+test=latency``
     - One payload of a message whose header is done, with idle cores and no other
       traffic
     - ``FIGURE dispatch_latency_cycles`` is at most 8 (7 by design)

Latency
-------

The pipeline never stalls after admission. A descriptor is admitted only against a free
dispatch credit (eight queue entries) and two reserved pending-store entries, and an event
that neither dispatches nor holds returns what it reserved. A completion event needs
neither, so ``cmp_ready`` never depends on the dispatch side or on the pending store.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Stage
     - Work
   * - 0
     - Input
     - Descriptor or event taken into its two-entry skid register
   * - 1
     - Arbitrate and hash
     - One event chosen, set computed from the seeded hash, context macros sample the set
   * - 2
     - Context read
     - Four way words registered from the macros
   * - 3
     - Compare
     - Tag compare, forwarding of updates not yet written back, free-way pick
   * - 4
     - Update
     - One-cycle context update forwarded to the next event, action decided, replay
       placed in a free slot, handler-table address sampled
   * - 5
     - Select A
     - Best and second-best core and load sum per cluster, context write-back, pending
       write, handler entry registered
   * - 6
     - Select B
     - Previous pick added, core picked with cluster spill
   * - 7
     - Dispatch
     - Entry written into the dispatch queue, whose head drives ``dsp_valid``

A payload whose header is done, with an idle core and no contention, is accepted at edge 0
and shows ``dsp_valid`` after edge 7. That is 7 cycles, one under the limit of 8. We keep
the spare cycle for the crossing of the notch and spend it only if a timing report shows
that a path needs it.

Word formats
------------

The descriptor and the completion event are defined in "Baltoro-PHS interface". The two
internal words below are what the macros store.

The context table is indexed by set (seven bits) and has four ways. The set is
``ID[6:0]`` XOR a seeded fold of ``ID[23:7]``, and the tag is ``ID[23:7]``. Because the
fold depends only on the tag and the seed, ``ID[6:0]`` is recovered from the set and the
tag, and the context stores only 17 tag bits. That leaves room for a 13-bit outstanding
count. The count covers held and running payloads, and the interface limits a message to
8,191 of them, which 13 bits hold. The limit sits well above what one message can use
while loads stay below saturation: a full pending store (1,024 entries) and 64 cores each
running 63 of its handlers (4,032) come to 5,056, which already exceeds 4,096, so 12 bits
would not be enough.

.. list-table:: Context word (64 bits)
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - The way holds a message
   * - [17:1]
     - tag
     - ``ID[23:7]``
   * - [23:18]
     - handler index
     - From the header, selects the handler-table entry
   * - [26:24]
     - preferred cluster
     - Cluster of the core that ran the header, set by the header-done
   * - [39:27]
     - count
     - Accepted payloads whose handlers have not ended, held ones included
   * - [40]
     - header done
     -
   * - [41]
     - completion held
     -
   * - [42]
     - completion dispatched
     -
   * - [52:43]
     - head
     - First held entry of the list, 0 for none
   * - [62:53]
     - tail
     - Sentinel or completion entry that ends the list, 0 for none
   * - [63]
     - releasing
     - A payload release of this message is waiting or active

.. list-table:: Pending word (64 bits)
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - length
     - From the descriptor
   * - [53:14]
     - buffer pointer
     - From the descriptor
   * - [63:54]
     - next
     - Next entry of the list

A pending entry is named ``{bank[2:0], row[6:0]}``, and entry 0 is never allocated, so a
pointer of 0 means no entry. The message ID and the kind of a replayed descriptor come from
the release request, not from the pending word. The list structure and the free list are
described in "Pipeline micro-architecture".

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 22 22

   * - Use
     - Macro
     - Count
     - Size (LEF)
     - Area
   * - Context table, 4 ways x 128 sets
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - 8.36 x 33.6 um
     - 4 x 280.9 = 1,123.6 um2
   * - Pending store, 1,024 entries
     - ``fakeregfile_128x64`` (1R1W)
     - 8
     - 8.36 x 33.6 um
     - 8 x 280.9 = 2,247.2 um2
   * - Handler table, 64 entries
     - ``fakeram7_64x256`` (single port)
     - 1
     - 33.25 x 46.8 um
     - 1,556.1 um2
   * - Total
     -
     - 13
     -
     - 4,926.9 um2

Every macro sits behind a wrapper. We write the macros' simulation models ourselves with
the LEF's pins, because the kit's register-file model has single-port pins and its RAM
model has no behaviour. Both macros have their pins on M4 along one long edge and
obstruct M1 to M4. Their Liberty is a typical view only, so every corner applies a 10%
derate to them. The read clock-to-output of 218 ps becomes 240 ps, which leaves
1,200 - 240 - 36 = 924 ps for the wire and the capture register of a read. Each macro
input needs 50 ps of hold (55 ps with the derate) at every corner, so the pin side of
every macro gets a channel for hold buffers. Figures that rest on this model are
estimates.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. The bounding box is W wide and H = W / 1.4 high, and its north-east
corner (0.4 W by 0.45 H) is removed for the packet buffer's SRAM stack. The L's area is
therefore W H (1 - 0.4 x 0.45) = 0.82 W H = 0.586 W\ :sup:`2`.

Utilization counts standard cells and macros over the L, after scan insertion, and starts
at 53%. For the cells we take 6,300 scan flops of 0.365 um2 (``SDFHx1``, 1.35 by 0.27 um)
and 41,700 other cells of about 0.067 um2 on average, between a ``NAND2xp5`` (0.058 um2)
and an ``AOI22xp5`` (0.087 um2). That gives about 2,300 + 2,800 = 5,100 um2. The L must
then hold (5,100 + 4,927) / 0.53 = 18,920 um2, so W = sqrt(18,920 / 0.586) = 179.7 um.
The trial synthesis fixes the figures, and the outline is frozen with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Estimate
   * - Standard-cell area
     - 5,100 um2
   * - Macro area (LEF)
     - 4,927 um2
   * - L area at 53%
     - 18,920 um2
   * - Bounding box W x H
     - 179.7 x 128.4 um
   * - Notch, 0.4 W x 0.45 H
     - 71.9 x 57.8 um
   * - West arm, 0.6 W x H
     - 107.8 x 128.4 um
   * - South arm under the notch, 0.4 W x 0.55 H
     - 71.9 x 70.6 um
   * - **Measured at 32 cores:** cells after scan, L area, W x H, notch
     - 5,706 um2, 20,087 um2 (52.9%), 188.35 x 134.46 um, 75.17 x 60.48 um
   * - **Since the free-map change:** cells after scan, utilization
     - 5,882 um2, 53.8% on the same outline

The outline was sized from the trial synthesis at RTL freeze and is fixed since then: the
floorplan script takes W = 188.352 um as a setting and no longer derives it from the cell
area. The free-map change and the reset gates of the register arrays added 176 um2 of
cells, which the fixed L holds at 53.8% (record "Closing run").

The notch is a placement and routing blockage on every layer.

Regions
~~~~~~~

The data flow runs from the west pins through the context macros to the inner corner and
leaves through the south edge. The two paths that the notch stretches, from the pending
store to the south dispatch port and from the context macros to the west input, are each
one registered hop of at most about 100 um.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West arm, level with the descriptor pins
     - Four context macros as two mirrored pairs, pin edges facing one channel between them, and
       the lookup logic east of them
   * - North-east corner of the west arm, against the notch
     - Handler table with its pins facing west, and the APB interface, crossing and
       registers between it and the APB pins
   * - South arm, along the notch's south edge
     - Pending store as one row of four mirrored pairs, with the pending control and the
       release engine below it
   * - Inner corner of the L, west of the pending row
     - Context update, core selector and dispatch queue, with the dispatch output stage
       along the south edge below them

The pending row is the tightest fit of the floorplan. Its eight macros stand upright in
mirrored pairs, with the pin edges of each pair facing a channel of 6.7 um (a 2 um halo on
each side and 2.7 um, 50 sites, for hold buffers). The pairs abut at their back edges,
where there are no pins. The row is then 4 x (2 x 8.36 + 6.7) = 93.7 um long. With its
east end at the east edge of the core, where there are no pins, and a south arm
71.9 um wide, it reaches 93.7 - 71.9 = 21.8 um, about 22 um, west of the inner corner,
and its end halo 2 um more. The logic of the inner corner sits west of that. As built, each
channel has 3 um of rows for hold buffers and the pairs stand 4 um apart (their two halos),
and the row is moved west until every channel holds a pair of M5 supply straps, so at
32 cores it runs from 75.1 to 182.0 um and starts 37.0 um west of the inner corner
(record "Full flow and sign-off at 32 cores"). In height the
row takes 33.6 um with a 2 um halo above and below, which leaves 70.6 - 37.6 = 33.0 um
for the pending control, the release engine and the output stage. Two rows (75.2 um)
would not fit even without that logic.

Every macro has a 2 um halo and sits far enough off the die edge for the pins beside it to
route.

Pins
~~~~

The pin counts below follow from the port widths in "Baltoro-PHS interface". Pins sit on
the horizontal layers on the west edge and on the vertical layers on the north and south
edges. No pin stands on the two notch edges or on the east edge of the south arm.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 12 12

   * - Edge
     - Ports
     - Pins
     - Length
     - Pitch
   * - West
     - ``in_valid``, ``in_ready``, ``in_desc`` (130), then ``clk`` and ``rst_n`` below
       the descriptor pins (2)
     - 132
     - 128.4 um
     - 0.97 um
   * - South
     - Completion port in the west part (50), dispatch output in the middle (273)
     - 323
     - 179.7 um
     - 0.56 um
   * - North of the west arm
     - APB (88), ``apb_clk`` and ``apb_rst_n`` (2), ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` (18)
     - 108
     - 70.6 um
     - 0.65 um

The dispatch output counts ``dsp_valid``, ``dsp_ready`` and 128 + 6 + 9 + 64 + 64
data bits, and the APB counts 12 + 3 + 32 + 4 + 3 + 32 + 1 + 1. The north pins are kept
west of the handler table, so their length is the 107.8 um of the arm less the table
(33.25 um) and its two 2 um halos. The tightest pitch, 0.56 um on the south edge, is
still about eleven M5 tracks.

Power grid
~~~~~~~~~~

Signals route on M1 to M7 and never above. The grid has M1 and M2 rails along the cell
rows, straps on M5, M6 and M7, and M8 and M9 straps aligned with the chip's grid. The
M8 and M9 straps are the block's supply pins. The macros' supply pins are on M4 and
connect to the M5 straps that cross them.

Static IR drop must stay within 3% per rail, 21 mV of the 0.70 V typical supply. The
analysis takes 3 mW for each of the twelve 1R1W macros and 4 mW for the handler table,
40 mW in all, plus the standard cells at the activity of ``+test=workload``. The pending
row is the densest load, so the strap pitch is chosen for the drop over it.

The M8 and M9 straps are 1.6 um wide at a pitch of 10.8 um, the pitch of the M7 pairs.
Sign-off feeds the grid at the M9 straps, so the current of a macro climbs to the nearest
M8 strap and runs along it to an M9 crossing. At the first pitch of 21.6 um the M8 strap
over the pending row carried up to 6 mA over a 10 um span, which at 0.4 ohm per square
is about 7 mV, and the row read 3.52% on VDD (run 09). Halving the pitch halves both the
span and the current of each strap. The same routed database with only the grid
rebuilt at 10.8 um read 1.87% on VDD and 1.92% on VSS, and the block rebuilt with it
reads 1.88% and 1.78% (run 10). That leaves about 1% of the limit to the chip's grid
above the block.

Timing budgets
--------------

Every input goes straight to a flop and every output comes straight from a flop, apart from
the reset gate on the ready and valid outputs. Port budgets count from the mean clock
arrival at the registers. The time left inside the block is the period less the outside
delay and the setup uncertainty, and 5% OCV then applies to that inside path.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 18 30

   * - Port path
     - Edge
     - Outside
     - Inside
     - Inside path
   * - ``in_valid``, ``in_desc``
     - West
     - 540 ps in
     - 1,200 - 540 - 36 = 624 ps
     - Pin to the skid register
   * - ``in_ready``
     - West
     - 540 ps out
     - 624 ps
     - Ready flop and reset gate to the pin
   * - ``cmp_valid``, ``cmp_event``
     - South
     - 600 ps in
     - 1,200 - 600 - 36 = 564 ps
     - Pin to the skid register
   * - ``cmp_ready``
     - South
     - 660 ps out
     - 1,200 - 660 - 36 = 504 ps
     - Ready flop and reset gate to the pin
   * - ``dsp_ready``
     - South
     - 600 ps in
     - 564 ps
     - Select between the two entries of the output stage and the credit return
   * - ``dsp_valid`` and dispatch fields
     - South
     - 660 ps out
     - 504 ps
     - Output-stage register (and reset gate on ``dsp_valid``) to the pin
   * - ``apb_p*``
     - North
     - 4.0 ns in and out
     - 10,000 - 4,000 - 36 = 5,964 ps
     - Pin to the bus interface and back
   * - Every port in ``shift``
     -
     - 2.0 ns in and out
     - 10,000 - 2,000 - 36 = 7,964 ps
     - Scan flops

The ``dsp_ready`` path is the tight one, because the pin fans out to about 270 select
inputs of the output stage. At 5% OCV its 564 ps hold about 537 ps of nominal delay for
the buffer tree, the select and the setup of the output stage, which sits beside the
south pins for that reason. Inputs are driven by ``BUFx2_ASAP7_75t_R``
(``BUFx4_ASAP7_75t_R`` on clocks and resets), and outputs drive 5 fF on the west and
north edges and 10 fF on the south edge.

Clock tree
----------

Each clock is one tree from its pin, built after placement on LVT buffers of x4 and up
(``BUFx12`` at the root, ``BUFx8`` at the leaves) with M5 wire estimates, since the
platform's default clock resistance is about three times M5's. The ICGs sit inside the
tree, each with its own subtree below. Every macro clock pin is behind its own ICG (see
"Scan and clock gating"). Those gates are taken off the clock net while the tree is
built, and each is then driven from the input net of the nearest leaf buffer of the
ungated tree and placed beside its macro's clock pins, so that a macro sees the latency of
the registers around it plus one gate. The synthesized gate is an ``ICGx1``, which drove
the 25 fF macro clock pin with up to 292 ps of slew at SS, so the tree stage swaps it for
an ``ICGx5`` (``macro_clock_gate`` in the flow settings), which has the drive of a leaf
buffer.

Three limits shape the tree. Sign-off allows 60 ps of slew at any clock pin at TT, the
registers on port paths must lie within 30 ps of the mean arrival at every corner, and
the setup budget of every path loses whatever skew the tree leaves against it. Clock
slew here is mostly the wire, so a branch whose buffer stands far from its registers
reads almost the same slew at SS as at TT (89 against 83 ps at the worst pin of a trial
tree). The builder places each branch buffer at its sub-region's branch point, which is
far from the registers of a gated group spread along the pending row's channels, so after
the build every net whose registers read over 55 ps at SS is split in two halves, each
behind a buffer at its centre. Both halves keep the same number of levels, so the split
adds no skew between them. The latency, skew and worst clock-pin slew of the closing run
are in its record.

Implementation
--------------

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Estimate at 64 cores
     - Trial synthesis at 64 cores
   * - Lookup
     - 6,500
     - 4,740
   * - Context update
     - 4,800
     - 2,484
   * - Pending store and release
     - 7,000
     - 20,726
   * - Core selector
     - 9,600
     - 11,922
   * - Dispatch and queue
     - 9,900
     - 6,285
   * - Registers, counters and APB interface
     - 5,900
     - 4,237
   * - Total
     - 43,700 (6,300 flops)
     - 46,071 flat (9,022 flops)
   * - Placed, with about 10% for the clock tree and repair
     - 48,070
     - 48,923 at placement, before the clock tree

The unit column of the trial comes from a synthesis that keeps the hierarchy, which
counts about 9% more cells than the flat one. The pending store and release engine are
three times the estimate, because the free map (1,023 bits) and the two 512-bit vectors of
the release engine are flip-flops with their set, clear and search logic.

The core selector grows with the number of tracked cores, so ``NUM_CORES`` (32 to 64, a
multiple of 8) is the sizing parameter, set to the value that comes nearest 48,000 placed
cells. Throughput does not depend on it. The trial counts were:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_CORES``
     - Synthesized (flat)
     - After global route
     - Growth
   * - 64
     - 46,071
     - not run
     -
   * - 48
     - 42,885
     - 52,525
     - 22%
   * - 32
     - 40,055
     - 49,427
     - 23%

The clock tree and hold repair add 22 to 23%, not the 10% of the estimate, because every
macro input needs about 50 ps of hold and every scan link between two flops on different
leaf buffers needs a hold buffer (about 4,000 hold buffers at 32 cores). ``NUM_CORES`` is
therefore 32, four cores in each cluster, which comes nearest 48,000 placed cells. The
design stays above the estimate by about 3% at that setting; it is neither padded nor
cut.

The yield-approved list is applied at build time by a script that removes the excluded
cells from the libraries that the tools read. It removes every xp33 cell in every Vt and
every AOI, OAI, AO and OA cell with a three-input group. Clock nets may use only buffers
and inverters of x4 and up and the clock gate. LVT is unrestricted, and SLVT cells may
make up at most 28% of all cells. An audit script checks every netlist from synthesis to
the routed database.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop except the reset synchronizer flops is a scan flop, swapped in by script and
stitched into eight chains during placement. Each chain stays in one clock domain, so no
lockup latch is needed. The clock-tree stage stitches the chains again once the tree is
built, before its hold repair: flops are grouped by the leaf clock net on their clock pin,
the groups are ordered along the rows, and each group's flops by nearest neighbour, so
that almost every link joins two flops of one leaf and needs no hold buffer. The spare
flops (see "Spare cells") join the chains there, each behind a flop of its own leaf. The
placement's list stays in ``scan_chains.txt`` and the tree's in ``scan_chains_cts.txt``,
which every later database pairs with. One chain holds the ``apb_clk`` domain (about 100 flops) and the
other seven share the ``clk`` domain, about 890 flops each at the estimated 6,300. Wide
registers that load rarely, such as the dispatch queue entries, are clock-gated with the
ICG cell behind its wrapper, and its test enable is tied to ``scan_en`` so that every
gated flop shifts.

Every macro clock pin is gated the same way inside the macro's wrapper, by that pin's own
enable (``rd_en`` for ``rclk``, ``wr_en`` for ``wclk``, ``en`` for the handler table's
``clk``). The macros' Liberty views charge clock energy on every edge whether the port is
enabled or not, and most ports are idle in most cycles. The pending store, for example,
reads at most one of its eight banks and writes at most one in a cycle. Our macro models
hold the read data and skip the write while the enable is low, so a gated macro behaves as
before.

Power recovery
~~~~~~~~~~~~~~

Most of the workload power is in the macros (record 21): their Liberty views charge every
clock-pin edge, and the limits add 3 mW for each 1R1W macro and 4 mW for the handler
table. The macro clock gates above act on the first part. The standard cells leak about
0.06 mW at TT, and the logic outside the clock network draws about 2.5 mW, so threshold
voltage and size leave little to win. What there is, stage ``5_3_recover`` takes on the
routed database timed on its own extraction at SS, TT and FF. It moves logic cells and
scan flops one step up in threshold voltage (SLVT to LVT, LVT to RVT), which keeps every
pin and wire, in passes from the largest setup slack down. A move stays only where every
path through the cell keeps 20 ps of setup at SS and 10 ps of hold at every corner, in the
``func`` mode and then in the ``shift`` mode, and where no slew or capacitance limit
breaks. Clock-tree cells, clock gates, spares, macros and the synchronizer flops are never
moved. No recovery runs on the global-route estimate, which reads better than the
extraction. The ECO rounds that follow read the recovered database.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a functional change of a few tens of gates
(a register field, a compare, a counter or state bit) can be made in metal only once the
base layers are fixed. The mix follows the cells that the control logic is built from. In
the synthesized netlist ``OAI21`` (3,856), ``NAND2`` (3,785), inverters (3,468), ``AOI21``
(2,830) and ``OAI22`` (1,879) lead, followed by ``AND2``, ``XNOR2``, ``NOR2`` and ``OR2``.
A group therefore holds the cells below, all from the approved list, with every gate
input on its own tie-low cell and every output open. The two flops are clocked from the
``clk`` port's net ahead of every clock gate, so that the tree puts each on an ungated
``clk`` leaf near it, with ``D`` on the tie-low net and ``SE`` on the scan enable, and they
are scanned like every other flop. A change can then use a spare flop as a ``clk``
register without moving its clock pin, and full scan holds whether a change uses it or
not.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - In a group
     - Use in a change
   * - ``INVx1``
     - 2
     - inversion, polarity of an enable
   * - ``NAND2xp5``, ``NOR2xp67``
     - 2 each
     - any small function, decode
   * - ``AOI21xp5``, ``OAI21xp5``, ``OAI22xp5``
     - 1, 2, 1
     - a mux or an enable in one stage
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - positive logic with drive
   * - ``XNOR2xp5``
     - 2
     - one bit of a compare or an increment
   * - ``SDFHx1``
     - 2
     - a state bit or a counter bit, the scan flop of the design
   * - ``BUFx4``
     - 1
     - a clock branch for the spare flops (x4, approved for clock nets), or a data buffer
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the tie of the group's spare inputs, and a constant one for the change

A group is 19 cells and 2.04 um2. A 4-bit counter with its enable takes the flops of two
groups and about ten gates, and an 8-bit compare the ``XNOR2`` cells of four groups with
a ``NAND2`` and ``NOR2`` tree, so a change of a few tens of gates draws on two to four
neighbouring groups.

The groups stand on a square pitch of 24 um over the core, one at the centre of each
square, or at the nearest point of the square that is at least 3 um inside the rows and
outside the keep-out areas where a macro covers the centre. Each macro is kept out with
its 2 um halo, its 3 um hold channel and a clearance of 1 um, which covers every macro
halo and hold channel and leaves the hold buffers at the macro pins alone. The notch has
no rows. A square that holds at least 100 registers of the context update, core
selector, dispatch and pending-store units gets two groups on its diagonal, at a quarter
and three quarters of the pitch, in place of one. A quarter point that finds no free point
within 12 um takes the nearest one anywhere in its square, at least half a pitch from the
square's other group, since over the context macros and the handler table a quarter point
can fall wholly inside the keep-out. The spare stage finds the dense squares from the
placed registers' names, then puts each cell on the nearest free sites of the legal
placement and fixes it there (status FIRM), so no later stage moves it.

On the L at 32 cores this gives 36 groups, 22 of them in 14 dense squares (three dense
squares lie wholly in keep-outs), and 684 cells of 73.5 um2. That is about 1.4% of the
placed cells and 1.1% of the cell area, and adds 0.4 points of utilization. The largest
Manhattan distance from any row point of the L, outside the macros and their halos, to
the nearest spare of each kind is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Spares
     - Largest distance
   * - ``AND2x2``, ``BUFx4``
     - 36, 36
     - 56.5, 56.1 um
   * - ``TIELOx1``, ``OAI21xp5``, ``NAND2xp5``, ``TIEHIx1``
     - 36, 72, 72, 36
     - 55.6, 55.5, 55.4, 55.4 um
   * - ``AOI21xp5``, ``INVx1``, ``XNOR2xp5``, ``NOR2xp67``
     - 36, 72, 72, 72
     - 55.3, 55.2, 55.2, 55.0 um
   * - ``OR2x2``, ``OAI22xp5``, ``SDFHx1``
     - 36, 36, 72
     - 54.8, 54.4, 53.4 um

Every worst point lies at the top of a hold channel of the pending row, just under the
notch. The channels are 33.6 um tall, no spare may stand in them, and the nearest rows
where a group may stand are below the row's keep-out, about 45 um down. Elsewhere a
point is at most about one pitch from a group. The figures come from the spare check on
the placed database of the spare stage in the release 1.3 development run (record 22),
and every later stage keeps the spares where they are. Release 1.1 had the same count
with a largest distance of 57.2 um; without the whole-square search the folded RTL gave 34
groups and 57.9 um.

The spare check holds the final database to these figures, rounded up to 58 um
(``spare_max_distance_um`` in the flow settings), and to the count and cell of every spare,
its place, its dont_touch mark and its open outputs and tied inputs.

Verification
------------

A reference model of the block (``tb/phs_model.sv``) is written from "Baltoro-PHS
interface" before the RTL. The self-checking top-level testbench is written from the same
page and compares the dispatches, counters and register reads with the model. Each run is
selected by a plusarg. The throughput runs are listed above, and the runs that cover the
review findings are listed in "Baltoro-PHS design review". The
message protocol and the pipeline's release and forwarding are model-checked before their
RTL is written, as described in "Protocol models", and each counterexample becomes a
bench run.

Sign-off runs the bench on the RTL and the netlists, with mutants from the first passing
bench and coverage from RTL freeze on. Our own scripts cover the cell-list audit, the SLVT
share, the utilization and floorplan rules, a scan shift simulation through every chain
and a four-state reset simulation in which no control output is unknown after reset.
