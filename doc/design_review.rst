Rowlock-ATU design review
=========================

The plan was reviewed before any design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and
the slice's own hazards. Each row below is a fault that was shown with a failing case, the fix now in
:doc:`plan`, and the testbench run or model that covers it. Runs are described in :doc:`verification`
and the message and pipeline models in :doc:`models`. A cover stays marked planned until its run or
model exists and passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With ``PAGES`` = 8, flows Y1 to Y8 miss eight new pages and take every slot. Flow X misses a ninth
       page and parks without a slot, and eight later X requests join the eight busy slots. The Y
       requests leave, but each slot keeps an X waiter that cannot replay before X's head, and that head
       waits for a slot that never frees. One flow striding over new pages at full rate ends in the same
       state.
     - high
     - A miss whose flow already has a slotless request parked takes and joins no slot. A freed slot is
       held for the oldest slotless head until its relookup decides. A stale slot keeps its waiters and walks
       again for them.
     - Pipeline model at ``PAGES`` = 2 with a deadlock check (planned). Run stride at ``PAGES`` = 8 and
       16 (planned).
   * - R2
     - With a request every cycle, S1 is never idle and a filled slot's waiters never replay. With one
       busy flow and a 10-cycle walk, the flow's later requests all park, it drains one replay every
       three or four cycles, the queue fills in about 30 cycles and the slice settles near 0.25
       translations a cycle.
     - high
     - Ordered and waiting entries need no lookup. The replay engine sends them from the queue's read
       port straight to S4, one a cycle, and a replay takes S4 ahead of a new hit, which parks ordered.
     - Run one_flow_miss, which checks the return to one translation a cycle and reports the longest
       replay wait (planned).
   * - R3
     - A cache write that has waited 64 cycles takes S1 and displaces request B of flow F. The older
       request A of flow F decides one cycle later, finds B parked and parks behind it, so B leaves first.
       The same edge needs two queue writes, for A and for B.
     - high
     - The displaced request travels S1 to S3 without a lookup and parks in its own S3 cycle, behind A.
       The queue is written only from S3, once a cycle.
     - Pipeline model with forced table writes and two requests of one flow in adjacent stages
       (planned). Run table_ops with an order check under full-rate traffic of few flows (planned).
   * - R4
     - SRAM data reaches S3 two cycles after the read, while the valid flip-flops change at once. A fill
       for page B takes the way that held invalidated page A and sets its valid bit at its S1 write, and
       a request for A that read the SRAM a cycle earlier leaves with A's revoked translation. If B's
       slot frees at that edge, a request for B misses both slot and cache and puts B in a second way. A
       key-table write has the same window.
     - medium
     - A table write passes S1 to S3 like a request, and sets its valid bit, frees its slot and answers
       ``cfg_`` in its own S3 cycle.
     - Pipeline model with the SRAM read two stages ahead of S3 (planned). Run invalidate, which checks
       that no page is in two ways of a set and none is used after its invalidation was answered
       (planned).
   * - R5
     - With S1 idle for two cycles, a flow head on a filled slot issues in the first and, still head
       until its replay leaves, issues again in the second. The ALU receives the operand twice.
     - medium
     - An entry leaves the queue when the replay engine picks it, and the pick is final.
     - The scoreboard of every run checks that each accepted request leaves exactly once, with many
       fills in run misses (planned). Message model (planned).
   * - R6
     - The ring side requests a key-table write, the core performs it, and the core reset asserts before
       the acknowledge crosses back. After the reset the core still sees the request and writes again.
       In the other direction, a minimum-length ring reset ends while a write keeps the core busy for
       about 70 cycles, and the old acknowledge completes the next access, so a write is reported done
       but lost or a read returns old data.
     - high
     - The core reset and the core side's idle level are synchronized into the ring domain. The ring
       side starts a crossing only when the core is idle and out of reset, and answers RESET while the
       core is in reset. After a reset each side waits for the other's handshake to be idle.
     - Run resets, with each reset alone at its minimum length in each phase of the handshake and an
       access in the first cycle after it (planned). Run ring (planned).
   * - R7
     - A fill for page P is installed and its cache write waits for its 64-cycle bound. An invalidation
       ten cycles later clears the valid bits and marks the slot stale, and the late write then installs
       P's old frame as a valid way.
     - high
     - A stale slot drops its fill and any cache write still pending.
     - Run invalidate, which invalidates while a cache write is pending under full-rate traffic and
       checks that the old mapping never hits again (planned).
   * - R8
     - A walk finds two flipped bits and returns a fill with ECC_ERROR. The waiters leave with that
       status, but the fill's cache write installs the frame in a way that has no room for a status, and
       later requests hit with OK.
     - medium
     - A fill with an error status serves only its slot's waiters and is never cached.
     - Run table_ops, which writes a leaf entry with one and then two flipped bits and checks the
       corrected fill, the error fill and a new walk for the next request (planned).
   * - R9
     - Counted from an ideal clock, ``tr_data`` launched from S4 after 595 ps of insertion delay arrives
       328 ps late against its 470 ps external delay, and ``nb_out`` and ``rq_ready`` fail alike.
     - medium
     - Port delays count from the mean clock arrival at the port registers. The top's registers are
       balanced to the slices', and :doc:`integration` gives the insertion delay with and without
       derates.
     - signoff's sdc and clocks checks at both levels, and the flat timing of the top with four
       slices (planned).
   * - R10
     - The S3 budget of (943 - 30 - 25) / 1.11 = 800 ps assumed that launch and capture clocks arrive
       together. About 30 ps of local skew and 33 ps of clock derate on the unshared tree leave about
       740 ps.
     - medium
     - S3 is budgeted at 743 ps with 30 ps of local skew, and the RTL starts with one-hot states and
       precomputed pointers.
     - Routed slice timing at SS with scan, clock gates, OCV, aging derate and uncertainty, with the
       worst S3 paths in the run record (planned).
   * - R11
     - From the sender's launch edge to the ALU's capture edge, S0 to S4 take 6 cycles, not 4. No cycle
       is spare for a transport stage, and a testbench could report 4, 5 or 6 for the same design.
     - medium
     - The hit latency is defined from the launch edge to the capture edge. S0 to S4 meet the 6 cycles
       exactly and no stage is added.
     - Run workload prints ``FIGURE hit_latency_cycles`` counted that way, and the top's goal holds it
       at 6 at most (planned).
   * - R12
     - Page P's fill sits in slot s. Software rewrites P's leaf entry and invalidates. The slot is marked
       stale, but until the new fill arrives every new request to P hits in the slot and leaves with the
       old frame.
     - high
     - A stale slot gives no hits, and its waiters stay parked until the new fill.
     - Run invalidate sends new requests to P between the invalidation and the new fill (planned).
   * - R13
     - With the free-slot and tail pointers registered from the state before S3's write, two
       back-to-back misses take the same slot and one leaves with the other's frame, and a hit right
       behind its flow's miss finds no tail and leaves first.
     - medium
     - Precomputed pointers are computed from the state that S3 is writing. :doc:`plan` names them.
     - Pipeline model with the pointer registers as the RTL builds them (planned). Run misses with
       back-to-back misses to new pages and a hit right behind its flow's miss (planned).
   * - R14
     - After an edge up to three accepted requests are undecided and one is deciding, so a ready taken
       from the free count alone admits one request too many. On a cycle model of the slice, a stream
       with one missing flow overflowed the 32 entries at cycle 36.
     - medium
     - ``rq_ready`` is high only when the free entries cover every undecided request and the one that
       the registered ready would admit.
     - Run queue_full with an assertion that no request is accepted without a free entry (planned).
       Pipeline model (planned).
   * - R15
     - An entry leaves and is reused at once by a younger request of its flow while its successor still
       names it as predecessor, and the two wait on each other. Separately, a miss that fails its key
       check walks and holds a slot although it can only leave with a fault.
     - medium
     - When an entry leaves, its successor's predecessor field is cleared before reuse. A request that
       fails its key check never walks or holds a slot, and leaves with KEY_FAULT in order with its flow.
     - Both models reuse entries at the smallest queue size (planned). Run misses mixes key faults into
       a flow with misses parked (planned).

Second review
-------------

A second review of the revised plan found the cases below. Each is settled in :doc:`plan`, section
Slice, and its test is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 10 15

   * - id
     - failing case
     - how the design settles it
     - status
     - cover
   * - R16
     - An invalidation marks a slot stale while its walk is out and it has no waiters. If the slot frees
       and also sends its walk again, a new page can take the slot before the old fill returns, and that
       page's waiters leave with the wrong frame.
     - A stale slot drops its returning fill, walks again only if it has waiters and frees if it has
       none. No slot frees while a walk that it sent is outstanding.
     - settled
     - Run invalidate (planned).
   * - R17
     - A forced relookup and the request that it displaced reach S3 together. If a replay takes S4 in
       that cycle, the relookup that hit must park as ordered, and both need the queue's single write
       port.
     - No replay is picked in a cycle that would bring it to S4 against a relookup in S3. A relookup
       that hits always leaves, and only the displaced request writes the queue.
     - settled
     - Run table_ops (planned).
   * - R18
     - A key-table write that revokes a key is answered when it acts in S3, while requests parked before
       it hold a passed key check and leave afterwards under the old key.
     - The write acts in S3, but the slice answers ``cfg_`` only when every request accepted before it
       has left.
     - settled
     - Run table_ops (planned).
   * - R19
     - With a replay ready every cycle, the replay engine holds the queue's read port, and a slotless
       head never reads its payload to start its relookup.
     - A relookup that has waited 64 cycles gets the read port for one cycle, and no replay is picked
       in that cycle.
     - settled
     - Run table_ops (planned).
   * - R20
     - A table write displaces a request while every slot is free. The request parks without a lookup,
       but relookups started only when a slot freed, and with no slot busy none ever does.
     - A displaced request parks slotless, and a slotless flow head starts its relookup whenever a slot
       is free.
     - settled
     - Run table_ops (planned).
   * - R21
     - The core reset cleared the neighbor bus's flip-flops, so a transfer in either stage when the
       reset started was lost, although the bus must pass every transfer.
     - No reset acts on the bus flip-flops, valid included.
     - settled
     - Runs nb_bus and resets (planned).
