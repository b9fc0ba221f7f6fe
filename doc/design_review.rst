Rowlock-ATU design review
=========================

The plan was reviewed before any design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and
the slice's own hazards. Each row below is a fault that was shown with a failing case, the fix now in
:doc:`plan`, and the testbench run or model that covers it. Runs are described in :doc:`verification`
and the message and pipeline models in :doc:`models`. Every bench run named below passed on the RTL,
with ``PAGES`` = 8, in the sign-off bench run of 02:15 UTC on 2026-12-25, and both models pass in
``make model``. The bench sees only the ports, and a cover marked indirect is a run that reaches its
case only by chance. Mutant scores are still below the
specification's limits and code coverage is not measured yet, so a cover says what a run aims at and
checks, not how much of the RTL it exercises.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 23 35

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
     - Both models pass at two slots and at one slot, with the liveness check ``drains`` standing in for
       a deadlock check. Only the one-slot runs need the rule, and they fail without it. Run ``stride``
       sends one flow over 48 new pages at full rate, then fills every slot and parks a flow slotless
       with 16 misses behind it. A deadlock fails the drain limit. Only ``PAGES`` = 8 is run, because
       that is the RTL's value and the bench cannot override a parameter of the design.
   * - R2
     - With a request every cycle, S1 is never idle and a filled slot's waiters never replay. With one
       busy flow and a 10-cycle walk, the flow's later requests all park, it drains one replay every
       three or four cycles, the queue fills in about 30 cycles and the slice settles near 0.25
       translations a cycle.
     - high
     - Ordered and waiting entries need no lookup. The replay engine sends them from the queue's read
       port straight to S4, one a cycle, and a replay takes S4 ahead of a new hit, which parks ordered.
     - Run ``recover``. On lanes 0 and 2 one flow misses at full input rate while the others hit. Once
       it stops, each lane must deliver a translation in every one of 200 cycles. The longest replay
       wait is printed, and the rate during the misses is reported only.
   * - R3
     - A cache write that has waited 64 cycles takes S1 and displaces request B of flow F. The older
       request A of flow F decides one cycle later, finds B parked and parks behind it, so B leaves first.
       The same edge needs two queue writes, for A and for B.
     - high
     - The displaced request travels S1 to S3 without a lookup and parks in its own S3 cycle, behind A.
       The queue is written only from S3, once a cycle.
     - The pipeline model passes with forced ops displacing the request in S0 while two requests of a
       flow may sit in adjacent stages. Run ``tableops`` is indirect. Its key writes wait under
       full-rate traffic of two flows per lane and the scoreboard checks flow order, but the bench
       cannot tell whether a write displaced a request next to an older one of its flow.
   * - R4
     - SRAM data reaches S3 two cycles after the read, while the valid flip-flops change at once. A fill
       for page B takes the way that held invalidated page A and sets its valid bit at its S1 write, and
       a request for A that read the SRAM a cycle earlier leaves with A's revoked translation. If B's
       slot frees at that edge, a request for B misses both slot and cache and puts B in a second way. A
       key-table write has the same window.
     - medium
     - A table write passes S1 to S3 like a request, and sets its valid bit, frees its slot and answers
       ``cfg_`` in its own S3 cycle.
     - The pipeline model passes with the SRAM read in S1 and the decision two edges later. It checks
       that no page is valid in two ways and that no translation outlives an answered invalidation.
       Run ``invalidate`` is indirect. It rewrites and invalidates while eight pages of one set fill
       under traffic, and fails an old translation after the answer, but the R4 window is left to
       chance and a page in two ways is not visible at the ports.
   * - R5
     - With S1 idle for two cycles, a flow head on a filled slot issues in the first and, still head
       until its replay leaves, issues again in the second. The ALU receives the operand twice.
     - medium
     - An entry leaves the queue when the replay engine picks it, and the pick is final.
     - The scoreboard of every run fails a translation that matches no outstanding request, and the
       drain fails one that never leaves. Run ``replay`` gives light traffic with gaps and many fills.
       Both models count each flow's requests and catch a loss or a second delivery, and both pass.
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
     - Run ``reset`` applies the core reset, the ring reset and both for exactly 40 ns, the
       specification's minimum, at twelve offsets 5.3 ns apart across a ring access. The access must be
       answered once, or dropped by a ring reset, and an access in the first ring cycle after the
       release is retried until taken and read back. Run ``ring`` checks RESET while the core is held in
       reset.
   * - R7
     - A fill for page P is installed and its cache write waits for its 64-cycle bound. An invalidation
       ten cycles later clears the valid bits and marks the slot stale, and the late write then installs
       P's old frame as a valid way.
     - high
     - A stale slot drops its fill and any cache write still pending.
     - Run ``invalidate`` is indirect. The remap of a page starts 15 to 25 cycles after its request,
       under full-rate traffic and behind other fills, and an invalidation follows. The new entry is
       mostly a fault, so only a surviving cache write could return the old translation after the
       answer. Whether the write was still pending when the invalidation acted is not seen at the ports.
   * - R8
     - A walk finds two flipped bits and returns a fill with ECC_ERROR. The waiters leave with that
       status, but the fill's cache write installs the frame in a way that has no room for a status, and
       later requests hit with OK.
     - medium
     - A fill with an error status serves only its slot's waiters and is never cached.
     - Run ``ring``. Single errors in a data bit, a check bit and the parity bit give corrected fills,
       each counted once. A double error gives ECC_ERROR on two requests in a row with two walks, so
       the error fill was not cached, and the repaired entry walks again and gives OK.
   * - R9
     - Counted from an ideal clock, ``tr_data`` launched from S4 after 595 ps of insertion delay arrives
       328 ps late against its 470 ps external delay, and ``nb_out`` and ``rq_ready`` fail alike.
     - medium
     - Port delays count from the mean clock arrival at the port registers. The top's registers are
       balanced to the slices', and :doc:`integration` gives the insertion delay with and without
       derates.
     - Not covered yet. The sdc and clocks checks of ``signoff`` at both levels and the flat timing of
       the top with four slices have not been run.
   * - R10
     - The S3 budget of (943 - 30 - 25) / 1.11 = 800 ps assumed that launch and capture clocks arrive
       together. About 30 ps of local skew and 33 ps of clock derate on the unshared tree leave about
       740 ps.
     - medium
     - S3 is budgeted at 743 ps with 30 ps of local skew, and the RTL starts with one-hot states and
       precomputed pointers.
     - Placement run, 02:38 UTC, of the slice (in *Runs*). Setup slack at SS is +1.4 ps after
       placement and -41.7 ps after a trial global route. Timing after detailed routing is still open,
       and so is the record of the worst S3 paths.
   * - R11
     - From the sender's launch edge to the ALU's capture edge, S0 to S4 take 6 cycles, not 4. No cycle
       is spare for a transport stage, and a testbench could report 4, 5 or 6 for the same design.
     - medium
     - The hit latency is defined from the launch edge to the capture edge. S0 to S4 meet the 6 cycles
       exactly and no stage is added.
     - Run ``workload``. Every timed hit must take exactly 6 cycles from the edge that launches it to
       the edge that captures its translation, and the run printed ``FIGURE hit_latency_cycles`` 6.
       The top's goal caps the figure at 6, but the goals check of ``signoff`` has not run yet.
   * - R12
     - Page P's fill sits in slot s. Software rewrites P's leaf entry and invalidates. The slot is marked
       stale, but until the new fill arrives every new request to P hits in the slot and leaves with the
       old frame.
     - high
     - A stale slot gives no hits, and its waiters stay parked until the new fill.
     - Both models pass with stale slots giving no hits. Not covered by the bench. Run ``invalidate``
       sends requests to the page around the invalidation, but a request accepted before the answer may
       use the old mapping, and the answer normally comes after the new fill, when the slot is no
       longer stale.
   * - R13
     - With the free-slot and tail pointers registered from the state before S3's write, two
       back-to-back misses take the same slot and one leaves with the other's frame, and a hit right
       behind its flow's miss finds no tail and leaves first.
     - medium
     - Precomputed pointers are computed from the state that S3 is writing. :doc:`plan` names them.
     - The pipeline model passes with the free-slot pointer and the flow's tail computed from the state
       after each edge. Run ``queue`` sends back-to-back misses to new pages with distinct frames and
       hits right behind their own flow's miss, and the scoreboard checks every frame and the order.
   * - R14
     - After an edge up to three accepted requests are undecided and one is deciding, so a ready taken
       from the free count alone admits one request too many. On a cycle model of the slice, a stream
       with one missing flow overflowed the 32 entries at cycle 36.
     - medium
     - ``rq_ready`` is high only when the free entries cover every undecided request and the one that
       the registered ready would admit.
     - Run ``queue`` misses at full rate on every lane until ``rq_ready`` drops, which it must. In every
       run, more than 34 requests outstanding on a lane (the queue, S4 and a replay read) is an error,
       and so is a low ``rq_ready`` with 30 or fewer. The pipeline model passes. It treats a park into
       a full queue as an error, which the shorter ready count does produce (:doc:`models`, finding 2).
   * - R15
     - An entry leaves and is reused at once by a younger request of its flow while its successor still
       names it as predecessor, and the two wait on each other. Separately, a miss that fails its key
       check walks and holds a slot although it can only leave with a fault.
     - medium
     - When an entry leaves, its successor's predecessor field is cleared before reuse. A request that
       fails its key check never walks or holds a slot, and leaves with KEY_FAULT in order with its flow.
     - Both models pass with three queue entries, and the message model adds key faults. Run
       ``tableops`` mixes key faults into a flow with misses parked and checks three walks and four
       faults on the slice, in flow order. Entry reuse in the bench is indirect. It happens in every
       full-rate run, and a stale link would fail the drain.

Second review
-------------

A second review of the revised plan found the cases below, numbered 1 to 6 as R16 to R21. Each is
settled in :doc:`plan`, section Slice, and the RTL has followed those rules from its first version.

.. list-table::
   :header-rows: 1
   :widths: 5 28 28 8 31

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
     - The pipeline model passes and reaches a stale slot with no waiters, only through an invalidation
       at the last waiter's replay (:doc:`models`, finding 4). Runs ``invalidate`` and
       ``random`` are indirect. They invalidate while walks are out and check the frames of new pages,
       but reach a walking slot with no waiters only by chance.
   * - R17
     - A forced relookup and the request that it displaced reach S3 together. If a replay takes S4 in
       that cycle, the relookup that hit must park as ordered, and both need the queue's single write
       port.
     - No replay is picked in a cycle that would bring it to S4 against a relookup in S3. A relookup
       that hits always leaves, and only the displaced request writes the queue.
     - settled
     - The pipeline model passes and holds off the replay pick while a relookup decides. The bench is
       indirect. No run forces a relookup on purpose, and ``stride``, ``recover`` or ``tableops`` meet
       one beside a replay only by chance, where the scoreboard would catch a lost or misplaced request.
   * - R18
     - A key-table write that revokes a key is answered when it acts in S3, while requests parked before
       it hold a passed key check and leave afterwards under the old key.
     - The write acts in S3, but the slice answers ``cfg_`` only when every request accepted before it
       has left.
     - settled
     - The message model answers only after the entries in use have left, but leaves key contents to
       the sender. Not covered by the bench. Run ``tableops`` writes keys under traffic, but a request
       accepted before the answer may show the old key even when it leaves after the answer, so an
       early answer would pass.
   * - R19
     - With a replay ready every cycle, the replay engine holds the queue's read port, and a slotless
       head never reads its payload to start its relookup.
     - A relookup that has waited 64 cycles gets the read port for one cycle, and no replay is picked
       in that cycle.
     - settled
     - The pipeline model passes with the forced read port, but its liveness check cannot show
       starvation, since the inputs may stop. Not covered by the bench. No run keeps replays ready
       every cycle beside a slotless head, and no check bounds a wait (``recover`` and ``stride`` only
       report the longest).
   * - R20
     - A table write displaces a request while every slot is free. The request parks without a lookup,
       but relookups started only when a slot freed, and with no slot busy none ever does.
     - A displaced request parks slotless, and a slotless flow head starts its relookup whenever a slot
       is free.
     - settled
     - Both models pass, and the message model starts a relookup whenever a slot is free. The bench is
       indirect.
       Writes displace requests under full-rate traffic in ``tableops`` and ``recover``, and a request
       left parked would fail the drain, but no run makes every slot free at that moment on purpose.
   * - R21
     - The core reset cleared the neighbor bus's flip-flops, so a transfer in either stage when the
       reset started was lost, although the bus must pass every transfer.
     - No reset acts on the bus flip-flops, valid included.
     - settled
     - Run ``reset``. The neighbor agent checks in every cycle that ``nb_out`` and its valid repeat
       ``nb_in`` from two cycles before, through 24 core resets under traffic at about 55% load. The
       power-up reset of every run also passes traffic, so a reset on any bus flip-flop fails every run.

Where each case stands:

- Case 1 (R16) is already handled in the RTL, not shown by a test. Runs ``invalidate`` and ``random``
  reach it only by chance.
- Case 2 (R17) is already handled in the RTL, not shown by a test. Runs ``stride``, ``recover`` and
  ``tableops`` reach it only by chance.
- Case 3 (R18) is already handled in the RTL, not shown by a test.
- Case 4 (R19) is already handled in the RTL, not shown by a test.
- Case 5 (R20) is already handled in the RTL, not shown by a test. Runs ``tableops`` and ``recover``
  reach it only by chance.
- Case 6 (R21) is already handled, as run ``reset`` and the power-up of every run show.
