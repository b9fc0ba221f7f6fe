Rowlock-ATU plan
================

Rowlock-ATU checks and translates the buffer addresses of the switch's in-network reduction engine. The
switch carries two of them, one for each 36-port half. Each ATU is one top level, ``atu_top``, that holds
four identical translation slices (``atu_slice``, instances ``u_slice0`` to ``u_slice3``) together with
the shared page walker, the fill broadcast, the register-ring node and two pipeline stages of a
neighbor's 576-bit bus that crosses the block. The slice is hardened once and placed four times.

We close both levels on ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with the long-life derates on
top of 5% OCV, for ten years at 100 C junction. What the ports and registers show is specified in
:doc:`interface`, and this document describes how the design produces it.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - memories (kit macro)
     - planned cells
     - routing
     - supply pins
   * - ``atu_slice``
     - 4
     - 1 fakeram7_64x28 (key table), 4 fakeram7_128x64 (cache ways), 2 fakeregfile_32x46 (miss queue)
     - 25,000
     - M1 to M6
     - M6
   * - ``atu_top``
     - 1
     - 1 fakeram_256x64 (directory), 2 fakeram7_256x256 (leaf table)
     - 9,000 of its own (16,000 first planned)
     - M1 to M7
     - M8 and M9 mesh

That makes 31 SRAMs and about 116,000 placed cells as first planned. Synthesis gives about 116,000
cells in all (four slices of about 26,800 and the top's 9,000), before scan and repair buffers.

The kit's SRAM views are typical only (0.7 V, 25 C). They take 10% more derate each way on top of the
grade, and every figure that rests on them is an estimate. Each SRAM, clock gate and synchronizer is
instantiated through a wrapper of our own. The kit ships only black boxes for fakeram7_64x28 and
fakeram7_128x64, and its register-file model ORs the write data into the word and ignores the mask, so
we write the simulation models of those three.

The size of a slice is set by ``PAGES``, the number of outstanding pages (page slots) per slice. We
planned 16, and 8 to 24 are accepted. It was set after the first synthesis to bring the slice nearest
25,000 cells. With the flow's delay mapping the slice came to 32,744 cells at 16 pages and 26,805 at 8
(24,941 without buffers and ties), so ``PAGES`` is 8. The slice is then 7% over the planned size at the
lower bound, which we accept rather than cut function. The top's own logic came to 8,960 cells against
16,000 planned, because the walker and the ring node need fewer flops than first estimated, so the
planned size of the top is corrected to 9,000. Both runs are recorded in the first synthesis record
of the run records.

Slice
-----

Pipeline
~~~~~~~~

A slice takes one request a cycle and makes one decision a cycle. The stages are named by the register
that holds the request. Edges count from the sender's launch at edge 0.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - S0
     - 1
     - request captured in the west port register, and ``rq_ready`` registered
   * - S1
     - 2
     - key table and the four ways addressed (the SRAMs capture), or a table write or a relookup takes
       the SRAMs instead
   * - S2
     - 3
     - SRAM read data registered beside the SRAM pins
   * - S3
     - 4
     - tag compare, key check, page match, flow lookup and the decision, with page, flow and queue state
       written
   * - S4
     - 5
     - translated request registered at the east edge (the reduction ALU captures it at edge 6)

The hit latency counts from the sender's launch edge to the ALU's capture edge, so S0 to S4 use exactly
the 6 cycles allowed. No stage can be added, and the page match and the flow lookup must close in S3.

The cache has 128 sets of 4 ways. A way holds tag VPN[35:7] (29 bits), PPN (28), permissions (3) and
attributes (4) in its 64 bits. The 512 valid bits and the replacement state are flip-flops, so an
invalidation clears the cache in one cycle. At most one way of a set may match, and the RTL asserts it.

The decision in S3
~~~~~~~~~~~~~~~~~~

A request goes out in S3 when it hits, in the cache or in a filled page slot, or fails its key check, and
its flow has nothing parked. Otherwise it parks in the miss queue behind the youngest parked request of its flow, in one of
three states:

- *ordered*: it hit, or failed its key check, but its flow had something parked. It keeps its finished
  translation.
- *waiting*: it missed and holds a page slot. A miss to a page that a slot already holds joins that
  slot. A miss to a new page takes a free slot and sends a walk request.
- *slotless*: it missed and may not hold a slot. A miss parks slotless when no slot is free, and also
  whenever its flow already has a slotless request parked, so that no slot is ever held behind a flow
  head that is itself waiting for one.

A request that fails its key check never walks and never holds a slot. It leaves with KEY_FAULT in order
with its flow.

Every piece of state that S3 reads it also writes, so the next request's decision sees this one's without
a bypass. The precomputed values that S3 uses (the free-slot pointer, each flow's tail and its parked and
slotless flags kept beside the tail) are computed from the state that S3 is writing, so they already hold
the previous request's decision. States are one-hot.

Miss queue and replays
~~~~~~~~~~~~~~~~~~~~~~

The queue has 32 entries. The payload (92 bits) is in the two register files. It holds the request
without its flow, or the finished translation of an ordered entry, plus the key check's result. Flow IDs,
states, slot numbers and each entry's predecessor are flip-flops, because S3 searches them. The queue
takes at most one write a cycle, always from S3, and one read a cycle.

Each cycle the replay engine picks the oldest entry that heads its flow and is either ordered or waiting
on a filled slot. It reads the payload and sends the translation straight to S4, with the slot's PPN and
permissions for a waiting entry. The entry leaves the queue when it is picked, so it cannot be picked
twice, and the next entry of its flow can follow one cycle later. A replay takes S4 ahead of a hit in S3,
and that hit parks as ordered. When an entry leaves, its successor's predecessor field is cleared before
the entry can be reused.

Page slots and walks
~~~~~~~~~~~~~~~~~~~~

A slot holds one outstanding page: its VPN, its state and, once filled, the PPN, permissions and
attributes from the fill. A fill is installed in its slot in the cycle it arrives, and the slot's waiters
may replay from the next cycle. A fill with an error status (PAGE_FAULT or ECC_ERROR) serves only the
slot's waiters and new requests to the page while the slot holds it, and is never written to the cache.
A good fill queues a cache write.

A slot frees when all of the following hold: its waiters have all left, its cache write is done or
dropped, and no walk that it sent is still outstanding. A freed slot is held for the oldest slotless flow
head until that head's relookup has decided in S3.

A slotless flow head starts its relookup whenever a slot is free, not only when one frees. A relookup
reads the entry's payload through the queue's read port and then passes S1 to S3 like a request. In S3
it either hits and leaves, or takes the held slot (or joins a slot that already holds its page) and
becomes waiting. It keeps its queue entry throughout, so it never writes the queue.

Table writes and the S1 port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of operation wait for S1 besides requests: cache writes from good fills, key-table reads and
writes and invalidations from the ring, and relookups. They take S1, oldest first, in cycles with no new request. One
that has waited 64 cycles takes S1 anyway, and the request that it displaces from S0 goes down S1 to S3
beside it without a lookup. That request parks slotless in its own S3 cycle, behind any older request of
its flow, and gets its lookup later as a flow head.

A table write passes S1 to S3 like a request. The SRAM is written in S1, and the valid bit is set in
the write's own S3 cycle, as is the release of the slot for a cache write. A request that read the SRAM
before the write therefore still sees the old state, consistently, and every request behind it sees the
new state. An invalidation takes its turn in S1 in the same way and acts in S3. The ``cfg_`` answer to a
ring operation follows the rule in the next section.

Two rules keep relookups and replays apart:

- No replay is picked in a cycle that would bring it to S4 in the cycle in which a relookup is in S3.
  A relookup that hits therefore always leaves, and when a displaced request travels beside it, that
  request's park is the only queue write.
- Replays and relookups share the read port, and replays normally win. A relookup that has waited 64
  cycles gets the read port for one cycle, in which no replay is picked.

Cache replacement
~~~~~~~~~~~~~~~~~

A cache write goes to the lowest way of its set (VPN[6:0]) whose valid bit is clear. When all four are
valid, it replaces the way that the set's tree pseudo-LRU state points to. The state is three flip-flops
per set. Bit 0 picks the pair (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1 picks way 0 or 1 and bit 2
picks way 2 or 3, so the victim is way 0 + bit 1 when bit 0 is 0, and way 2 + bit 2 when it is 1.

Each use of way w turns the tree away from it. Bit 0 becomes the inverse of w[1], and the bit of w's own
pair becomes the inverse of w[0], while the other pair's bit keeps its value. Two things use a way, each
in its own S3 cycle: a lookup (a request or a relookup) whose tag matches that valid way, whether the
request then leaves, parks or fails its key check, and the cache write that fills it. Replays make no
lookup and do not count. The state has no reset, and an invalidation leaves it as it is. That is safe
because an emptied set fills from way 0 up, and the four writes that fill it rewrite all three bits
before the state decides a victim again.

The way is chosen while the write waits in the op lane's holding register, in the cycle before it takes
S1, from the valid bits and the state of that cycle. A use whose S3 is in that cycle or later is applied
after the choice. An earlier cache write to the same set that is still in S2 or S3 has not set its valid
bit yet, so its way counts as taken. Such a way is skipped in the search for an empty way, and when the
tree points at it, the new write takes the lowest way that no write in S2 or S3 is filling. This keeps
two writes to one set that follow each other closely off the same way. Pending cache writes leave the page
slots lowest slot first, not in the order of their fills.

For example, pages A, B, C and D that miss into an empty set one after another take ways 0 to 3 and
leave the state at 0, 0, 0. Hits on B, C and D leave it pointing at way 0 (bit 1 is 0 after B), so a
miss to E replaces A. After hits on A, C and D instead, bit 1 is 1 and E replaces B.

Invalidations and key writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An invalidation clears the 512 valid bits and marks every busy slot stale. A stale slot gives no hits and
drops any cache write still pending. A miss to its page still joins it, so that one page never holds two
slots. A stale slot treats its walk as follows:

- If a walk that it sent before the invalidation is still outstanding, the slot waits for that fill and
  drops it.
- With no walk outstanding, the slot walks again if it has waiters and is no longer stale once that walk
  is sent. If it has no waiters, it frees.

A key-table write or an invalidation is answered on ``cfg_`` only when every request accepted before it
has left the slice. When the operation acts in S3, the slice notes which queue entries are in use and
answers once all of them have left. Parked requests keep the key check's result from the cycle they were
checked, so the old key stays in use until that point, and requests accepted later see the new state.

Request ready
~~~~~~~~~~~~~

``rq_ready`` is registered, and it drops only when the queue might not hold every request that is still
undecided. At each edge the slice sets ``rq_ready`` for the next cycle from three counts taken before
the edge:

- *used*, the queue entries in use, less any entry that the replay engine picks at this edge,
- *pending*, the accepted requests in S0, S1 and S2 (at most 3), including the one that decides at
  this edge,
- *ready*, the current ``rq_ready`` (1 if a request may be accepted at this edge).

``rq_ready`` is set when used + pending + ready is at most 31. Every one of those requests may park, and
so may the one that the new ``rq_ready`` admits at the next edge. For example, with 28 entries in use,
three requests in S0 to S2 and one being accepted, ``rq_ready`` falls, and those four requests can still
take the last four entries. A request displaced by a table write counts in *pending*, and a relookup
counts in *used* because it keeps its entry.

S3 timing budget
~~~~~~~~~~~~~~~~

The S3 decision sets the clock. It starts from flip-flops and from the S2 register beside the SRAM pins,
so the SRAMs' own derate stays out of it. Launch and capture share the clock tree down to the last levels
inside the slice, about 150 ps above the registers, and the late and early clock derates (1.11 and 0.89)
cost 0.22 x 150 = 33 ps on that unshared part.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 943
   * - setup uncertainty
     - -30
   * - flip-flop setup
     - -25
   * - local skew inside a slice
     - -30
   * - clock derates on the unshared tree
     - -33
   * - left for the data path, derated
     - 825
   * - SS delay before the 1.11 late derate (825 / 1.11)
     - 743

The parts of S3 run in parallel from flip-flops: the 4-way 29-bit tag compare, the 16-slot 36-bit page
match, the 32-entry flow lookup and the key check. The decision and the write enables for 16 slots and 32
entries follow them. The RTL is written for this budget from the start, with one-hot states and the
precomputed pointers and flags described above. Local skew inside a slice is held to about 30 ps.

Top
---

Walker
~~~~~~

The walker takes walk requests from the four slices round robin, one a cycle, and ``wk_ready`` is
registered. It reads the directory entry for the VPN, checks its valid bit and VPN field, then reads one
256-bit leaf row and selects the 64-bit entry. The leaf table has 512 rows across the two
fakeram7_256x256 (rows 0 to 255 in the first), four entries a row, 2,048 entries in all. The walker is
pipelined and in order, so fills to one slice return in the order of its walk requests.

Each leaf entry is (64,57) SEC-DED. A single-bit error is corrected and counted, and the corrected entry
is not written back. A double-bit error returns a fill with ECC_ERROR and is counted. An invalid
directory entry, a VPN mismatch or an invalid leaf entry returns PAGE_FAULT.

Ring reads and writes of the directory and the leaf table take a walker slot, so a walk issued after a
write's answer reads the new entry. The leaf SRAMs have no write mask, so a leaf write reads its row and
writes it back with the new entry, using two walker slots.

Fills go out on one registered bus to all four slices, with a separate valid for each slice.

Ring node
~~~~~~~~~

The ring side runs on ``ring_clk``. It registers each flit, passes flits that are not for this node and
takes a request whose hops are 0. It holds one access at a time, answers BUSY, ERROR and RESET at once
in the request's slot as the interface document gives them, and sends other responses in the first empty
slot after they return.

An access crosses to the core side and back by a four-phase handshake (request up, acknowledge up,
request down, acknowledge down). The access and its result are held in registers that stay stable while
their handshake signal crosses, so only the request and acknowledge pass synchronizers. The core side
reaches the slices through ``cfg_`` and the directory and leaf table through the walker, and holds the
two error counters.

Each slice registers its ``cfg_`` inputs at its edge before decoding them. The fan-out's registers stand
at the middle of the column, up to 170 um from the outer slices' pins, and a counter read decoded
straight from the pins missed setup by 64 ps at SS when the top and its slices were timed flat (trial
top5 with run C's slice, flat timing check). The top's own timing, through the slices' views, had shown
that path met, because a view's setup arcs carry the slice's internal delays without the grade. The
register costs a slice 42 flops and every access one cycle.

The core reset and the core side's idle level are synchronized into the ring domain. The ring side
starts a crossing only when the core side is idle and out of reset, and it answers RESET while the core
is in reset. After a reset of either side, that side starts nothing until the other side's handshake
signal has returned to idle, so an access from before the reset is never completed as a new one.

Neighbor bus
~~~~~~~~~~~~

The bus takes exactly two cycles from ``nb_in`` to ``nb_out``. Stage 1 stands at the north end of the
top's column and stage 2 at the south end. Each stage's data flip-flops are clock-gated by its valid, and
the valid flip-flops run on the ungated clock. No reset acts on any bus flip-flop, valid included, so a
core reset never drops a transfer.

The stage-1 gates take their enable straight from ``nb_in_valid``, and the enable must meet the gate's
setup at the gate's clock pin, which is one buffer level earlier than the flip-flops. We place each gate
beside its flip-flops to keep that difference to a single level.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - registers
   * - core_clk
     - ``core_clk``
     - 0.943 ns
     - 10 ns
     - everything except the ring side of the ring node
   * - ring_clk
     - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - the ring side of the ring node

The two clocks are asynchronous in both modes. Uncertainty is 30 ps for setup and 10 ps for hold in both
modes. The grade adds a 1.11 late derate on cell and net delays (5% OCV and 6% aging), 0.95 early on
data and 0.89 early on clock paths, a maximum transition of 80 ps on data and 50 ps on clock nets, and
the clock trunk layers given under Clock tree. A grade script builds these from the installed kit at
build time and only tightens it.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes a three-stage
synchronizer in its own domain. Every other flip-flop resets synchronously, because the kit's scan flops
have no asynchronous reset. The top registers its synchronized core reset once more for each slice, and
the slice's ``rst_n`` is a synchronous input. What each reset clears is given in :doc:`interface`.

The minimum reset length of 40 ns covers the longest chain that a reset must clear, the core reset
seen from the ring side while an access is crossing:

.. list-table::
   :header-rows: 1

   * - step
     - up to
   * - core-side synchronizer of ``core_rst_n``, 4 core cycles
     - 3.8 ns
   * - ring-side synchronizer of the core reset, 4 ring cycles
     - 20.0 ns
   * - ring side answers RESET and drops its request, 1 ring cycle
     - 5.0 ns
   * - core-side synchronizer of the request, 4 core cycles
     - 3.8 ns
   * - total
     - 32.6 ns

A core reset of 40 ns (eight ring cycles) therefore ends with both handshake signals idle. The ring
reset's chain is shorter (its own synchronizer and the core side's view of the dropped request, 23.8 ns).
Shorter resets that the synchronizers still catch (two cycles of the slower clock) are also handled,
because a side leaving reset waits for the other side's handshake to be idle, but the interface does
not promise it.

Modes and scan
~~~~~~~~~~~~~~

There are two modes. In ``func`` the scan enable is held at 0. In ``shift`` it is held at 1 and the
tester drives both clocks at 100 MHz, and every port has 40% of the 10 ns period outside the block.

Scan is full in both clock domains, and no chain crosses a domain. The flow replaces every flip-flop with
the kit's scan flip-flop, which has only an inverted output, so a chain may invert. The slice has eight
chains in ``core_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``). The top has nine. Chain i of the top (0 to
7) runs through chain i of ``u_slice0`` to ``u_slice3`` in turn and then through the top's own
``core_clk`` flip-flops, and chain 8 holds the ring domain. The slices come first because their scan
inputs then keep the nets of the synthesized netlist, which the equivalence check compares. The top's
flip-flops are stitched by location from the south end of the column, next to ``u_slice3``'s
``scan_out`` pins, up to the north edge. Clock gates are ICG cells with SE on ``scan_en``, so they pass
the clock during shift. The flow writes the chain lengths and inversions.

The chains are stitched by location at placement and reordered once the clock tree is built. Each chain
keeps its flip-flops and its ends, but inside it the flip-flops of one clock leaf net follow each other,
nearest first, and the chain moves on to the nearest leaf only when one is used up. A scan link between
two leaves is a short path between registers whose clocks differ by the skew of the unshared branches,
and in the first clean build nearly every hold buffer of the slice (1,478 of 1,919) sat on such a link.
In the slice the reorder cuts the links between leaves from 2,886 to 520.

Floorplan
---------

Slice
~~~~~

A slice is a rectangle at 53% utilization, counting cells, taps and SRAMs over the core area. The SRAM
areas come from the kit's LEF views:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 1
     - 88
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     - 1,445
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 2
     - 204
   * - total
     -
     - 7
     - 1,737

We first expected about 3,400 um2 of standard cells after scan insertion and repair (25,000 cells at
about 0.14 um2 each), which gave (3,400 + 1,737) / 0.53 = 9,700 um2 of core and about 136 by 72 um.
Synthesis at ``PAGES`` = 8 gives 3,353 um2 before scan, and scan, taps, the tree and repair add about
30%. The floorplan script therefore sizes the core from the synthesized cell area, grown by 30%, plus
the SRAMs, over 53%, at the planned aspect of 136 to 72, with the height a whole number of 0.27 um rows.
That gives a die of 149.5 by 79.9 um, which placed at 53.3% utilization (placement run of 03:01 UTC).
The outline is fixed at RTL freeze from the first routed slice.

The lookup logic runs from S0 at the west edge to S4 at the east edge through the middle of the slice.
The SRAMs stand flush with the north and south core edges. Their pins lie along one side edge on M4, so
they are placed only in R0, MX, MY or R180, each with its pin edge facing the lookup logic. The four ways
stand two north and two south on either side of the lookup column, the key table west of the north ways,
and the two queue register files east of the ways.

Requests enter on M4 along the west edge. The translated requests and the ``wk_``, ``fl_`` and ``cfg_``
interfaces leave on the east edge, facing the top's column. The clock pin is at mid-height on the east
edge on M6. Scan chain i enters on the north edge and leaves on the south edge at the same x, so that at
the top each slice's ``scan_out`` lies straight across the channel from the next slice's ``scan_in``.

Top
~~~

The die is 1.5 times as tall as it is wide. The four slices stand in one column on the west side, all in
the same orientation, ``u_slice0`` at the north. A strip of 6 um along the west edge holds the top's
port buffers for ``rq_``, and each slice's request lane sits beside it. The top's own column lies east of
the slices.

Each slice is placed as a whole, so its pins and rows only line up with the top's when its origin is
a whole number of the top's track and row pitches. The slice has signal pins on M4 (0.048 um pitch) and
its clock and supply pins on M6 (0.064 um pitch), and its rows come in pairs of 2 x 0.27 um. The least
common multiple of 0.54, 0.048 and 0.064 um is 8.64 um, so every slice origin and the pitch between
slices are whole multiples of 8.64 um. In run B the pitch was 90.72 um (10.5 x 8.64), so every other slice
stood half an M6 track off the top's tracks, and the router left two shorts at the ``core_clk`` pins of
``u_slice1`` and ``u_slice3``.

The floorplan script derives the outline from the slice size and this grid:

.. list-table::
   :header-rows: 1

   * - dimension
     - rule
     - um
   * - slice pitch
     - 79.92 + at least 5.4 of channel, rounded up to 8.64
     - 86.4 (10 x 8.64)
   * - channel
     - 86.4 - 79.92
     - 6.48
   * - origin of ``u_slice3``
     - core margin 1.08 + 2.16, rounded up to 8.64
     - 8.64
   * - north edge of ``u_slice0``
     - 8.64 + 3 x 86.4 + 79.92
     - 347.76
   * - height
     - 347.76 + 2.16 + core margin 1.08, rounded up to 2.16
     - 352.08
   * - width (352.08 / 1.5, whole sites)
     - 6.48 + 149.47 + the top's column
     - 234.74

So the slice origins are 8.64, 95.04, 181.44 and 267.84 um, which are 135, 1,485, 2,835 and 4,185 M6
pitches and 16, 176, 336 and 496 row pairs. The die is 82,646 um2 at 1.4999:1. The first plan, with
slices of 136 by 72 um, gave 220 by 330 um. The channels between slices are 6.48 um, within the 12 um
allowed. They are plain channels and hold no cells. Only the scan links between slices, a ``scan_en``
buffer at each channel's east end and the power straps cross them. The 7.6 um below ``u_slice3`` and
3.2 um above ``u_slice0`` keep the slices off the die edge and hold the south edge's pin buffers.

The neighbor bus sets the least width of the column. Its 577 pins (576 data and the valid) on M5, at two
tracks of 0.048 um each, need 577 x 2 x 0.048 = 55.4 um, so about 56 um of the north edge and the same
on the south edge, where ``nb_out`` bit i stands straight below ``nb_in`` bit i. The 1.5:1 outline gives
the column about 77 um, which also holds a leaf SRAM (33.25 um wide) and the walker logic beside it.

From west to east the column holds:

- a band beside the slices' east edges with the ``cfg_`` fan-out, each slice's walk buffer level with
  that slice's ``wk_`` pins, and the clock spine,
- the walker pipeline, from the walk arbiter's pick to the fill register, in the pocket between the two
  leaf SRAMs west of the directory, and in the strip north of the ``cfg_`` fan-out, which reaches just
  past the middle of the four slices' ``wk_`` pins,
- the walker's three SRAMs against the east edge with their pins facing west. The directory stands at
  mid-height, and the two leaf SRAMs stand north and south of it.

The ``cfg_`` fan-out is centred between the ``cfg_`` pins of ``u_slice0`` and ``u_slice3``. The walk
buffers are left out of the walker's region, because each one captures its slice's ``wk_`` pins and
should stand beside them. The arbiter's pick and the 4:1 select to ``w0_vpn_q`` then stand between
the four buffers, and only the buffers' outputs run up to half the column, from a register at the
start of the cycle.

Bus stage 1 is at the north end under the ``nb_in`` pins and bus stage 2 at the south end above the
``nb_out`` pins. The ring node is at the south end, and the ring, reset and ring clock pins are on the
south edge just west of the bus pins, with ``scan_en`` and chain 8. Chains 0 to 7 enter and leave on
the north edge. Each ``scan_in`` pin stands straight above the scan input of ``u_slice0`` that it feeds,
and the ``scan_out`` pins stand just west of the ``nb_in`` pins, next to the north end of the column
where the chains end.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``rq_valid``, ``rq_data``, ``rq_ready``, each slice's 98 beside it
     - M4
   * - east
     - ``tr_valid``, ``tr_data``, each slice's 81 beside it, and ``core_clk`` at mid-height
     - M6
   * - north
     - ``nb_in_valid``, ``nb_in_data`` over the column, ``scan_out[7:0]`` west of them, and
       ``scan_in[7:0]`` above ``u_slice0``
     - M5
   * - south
     - ``nb_out_valid``, ``nb_out_data`` under the column, then ``ring_in_*``, ``ring_out_*``,
       ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``scan_en``, ``scan_in[8]``, ``scan_out[8]``
     - M5 for the bus, M7 for the rest

The bus and its flops cut across the request-to-result flow and compete with the fill broadcast and the
slice ports for tracks, so we give each its layer in the column:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use in the column
   * - M5
     - vertical
     - fill broadcast, ``wk_`` and ``cfg_`` between the band and the slices
   * - M6
     - horizontal
     - ``tr_`` from the slices' east edges across the column to the east pins, clock branches
   * - M7
     - vertical
     - bus between stage 1 and stage 2 over the SRAMs (about half of the column's tracks), clock spine,
       power straps

The SRAMs block M1 to M4 only, so the ``tr_`` wires cross them on M6 and the bus crosses them on M7. The
bus runs about 210 um over the SRAMs without a repeater. With the kit's M7 resistance and capacitance
that is about 40 ps of wire delay, in a cycle that has no logic.

Power grid
----------

Both levels use the kit's M1 and M2 rails under every row, joined to M5 straps. A slice has M5 vertical
and M6 horizontal straps at 5.4 um pitch, and its M6 straps are its supply pins. The SRAMs' supply pins
are M4 stripes across each macro, joined to the M5 straps that run over it.

The top uses the same rails and M5 and M6 straps in its column. M7 straps cross the whole die and join
the slices' M6 pins and the column's M6 straps to the M8 horizontal and M9 vertical mesh. The mesh is
fed from bump sites on a 50 um pitch for each rail, and static IR drop is analysed with those sites as
the sources.

M9 is thin at the top of this stack (0.4 ohm a square in the analysis), so the mesh is wide and dense:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per rail (um)
     - note
   * - M7
     - 0.544
     - 10.8
     - a pair centred on the slices' middle, where the analysis feeds each slice's M6 pins
   * - M8
     - 2.0
     - 6.0
     - the widest M8 allows, 1 um apart
   * - M9
     - 2.0
     - 7.143
     - 50/7, so a strap of each rail lies under every bump

Each bump is taken as a 16 um pad that lands on every M9 strap of its rail beneath it. With one point a
bump instead, a floorplan with only the macros' power dropped 20.4 mV on VDD, and with the pads 13.1 mV.

The static IR limit is 3% per rail, and the drops of the two levels add, so we share it out:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - measured from
   * - slice
     - 0.8%
     - 5.0 mV
     - its M6 supply pins to every cell and SRAM
   * - top
     - 2.2%
     - 13.9 mV
     - the bump sites to the slices' M6 pins and to the column's cells
   * - total
     - 3.0%
     - 18.9 mV
     -

The top gets the larger share because its mesh carries the whole unit's current over the bump pitch,
while a slice's straps carry only its own current over a few um. The analysis uses the macro power of
3 mW (fakeram7_128x64), 1 mW (fakeram7_64x28), 1.5 mW (fakeregfile_32x46), 4 mW (fakeram_256x64) and
10 mW (fakeram7_256x256). That is 16 mW of SRAM power in each slice and 24 mW in the column. Cell power
comes from the activity of the sustained workload run.

Clock tree
----------

``core_clk`` enters at mid-height on the east edge. Its first buffer sits in the gap between the leaf
SRAMs, and an M6 wire runs west over the column to the spine in the band beside the slices. The spine is
a balanced binary tree on M7. It splits at mid-height toward two points 82 um north and south, between
``u_slice0`` and ``u_slice1`` and between ``u_slice2`` and ``u_slice3``, and each of those splits again
41 um north and south to the clock pins at the slices' east mid-heights. Every slice pin thus has the
same wire length and the same number of buffers from the top pin. The top's own ``core_clk`` registers
tap the spine with enough delay added to reach the same mean arrival as the slices' registers.

Inside a slice the trunk runs on M5 and M6 from the clock pin into the lookup column and out to both
halves, and the clock gates and the last buffer level are placed beside their flip-flops.

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - share
   * - insertion delay, ``core_clk`` pin to every register, SS, no derate
     - 595 ps
     - top pin to slice pin 230 ps, slice pin to registers 330 ps, 35 ps held back
   * - skew over every ``core_clk`` register of the top and the four slices
     - 100 ps
     - 50 ps inside a slice (30 ps between registers that share a path), 20 ps between slice pins,
       30 ps between the top's registers and the slices' mean
   * - clock transition at every clock-tree pin, every corner and mode
     - 50 ps
     - built to meet it at SS
   * - trunk layers above the last buffer level
     - slice M5 and M6, top M6 and M7
     - no trunk wire below them, shown per level by a report

A clock net is a trunk net when a clock buffer, clock inverter or clock gate is among its loads. Only a
last-level net, which drives nothing but register, SRAM or block clock pins, is a leaf net and may use
any layer. A net that drives a cloned clock gate or a repair buffer beside its registers is therefore a
trunk net, because it sits above the last buffer level of that cell's registers. A dummy load of the
tree (an inverter without an output net) passes no clock on and counts as a sink. The clock
layer report lists every trunk net with its wire length on each layer, and the trunk wire below the
assigned layers must total zero. Segments of at most 1 um below those layers are listed apart as the
access to the cells' M1 pins.

The insertion delay is taken as the tree gives it at SS, with no OCV or aging derate. The figures with
the derates are given in :doc:`integration`. Port delays count from the mean clock arrival at the port
registers, so the insertion delay does not come out of a port budget, and the top's own registers are
balanced to the slices' registers for the same reason. We measure the clock transition ourselves on the
final layout at each corner and mode, and ``make signoff`` fails where one is over.

SLVT (SL) cells are at most 28% of the cells at each level.

Verification
------------

A Python reference model of the ports comes before the RTL. Two Murphi models check the ordering and
replay rules at the smallest size at which requests collide. The message model covers request, park,
walk, fill, replay and invalidation, and the pipeline model covers the slice cycle by cycle, as
:doc:`models` describes. A self-checking top-level testbench, written from :doc:`interface` by someone
other than the RTL's author, tests the slices in place. Its runs are listed in :doc:`verification`, and
the sustained workload run prints ``FIGURE translations_per_cycle`` (at least 4.0) and
``FIGURE hit_latency_cycles`` (at most 6) and gives the activity for power. The review findings and the
run or model that covers each are in :doc:`design_review`.
