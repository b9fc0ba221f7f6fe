Rowlock-ATU design review
=========================

The plan was reviewed before any design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and
the slice's own hazards. Each row below is a fault that was shown with a failing case, the fix now in
:doc:`plan`, and the testbench run or model that covers it. Runs are described in :doc:`verification`
and the message and pipeline models in :doc:`models`. Every bench run named below passed on the RTL,
with ``PAGES`` = 8, in the sign-off bench runs of 05:14 (slice) and 05:15 UTC (top) on 2026-12-25, and
again in the full sign-off of both levels in ``make signoff`` from a clean checkout of c1fef00 (reports
of 13:05 and 13:41 UTC, in the run records under Clock tree, routing and sign-off, section Sign-off from
clean checkouts), and in run F from a clean clone of 00cf384 on 2026-12-26 (reports of 01:05 and 01:26
UTC), after the slice's ``cfg_`` inputs were registered, and in run I (``make signoff`` on a clone of
78ab089, slice and top sign-off reports of 07:36 and 09:22 UTC on 2026-12-26), and in run M's slice
sign-off (a resumed ``make signoff`` on 73d09d5, report of 14:37 UTC on 2026-12-26), and in run Q
(``make signoff`` from an empty build folder on a0c7b8f, slice and top sign-off of 18:53 and about
21:38 UTC on 2026-12-26, and the release runs of both levels on its build). Both models pass in ``make model``. The bench sees only the ports, and a cover marked
indirect is a run that reaches its case only by chance. Signoff's coverage check, run at 04:04 UTC on the eleven runs
before ``cases`` was added, measured 99.5% of lines and 99.6% of branches in the slice and 99.6% and
99.7% at the top, and the mutant draws of 05:41 UTC with all twelve runs caught 29 of 30 (slice) and 26
of 30 (top), so a cover also says how much of the RTL the runs exercise. In the clean-checkout sign-off
the same coverage figures held, and the draws caught 30 of 30 (slice) and 27 of 30 (top).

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
     - Run F and trial F2 (2026-12-26): the slice's sdc, constrained and port delay items pass in
       ``signoff`` with the delays counted from the registers' mean arrival, and so do clocks. The top's
       sdc and clocks checks and the flat timing of the top with four slices are in the run records
       under Closing changes of the night. The flat check found the top-to-slice ``cfg_`` reads 64.1 ps
       short in trial top5, which led to the registered ``cfg_`` inputs. In run I the top's port skew is
       43.6 ps and passes, while the slice's was 69.3 ps on its nine ``wk_`` registers. With the
       ``wk_`` gate moved to its registers (de6c15c), run M's slice reads 32.6 ps and passes; in run Q
       the slice reads 32.6 ps and the top 26.7 ps, both passing, and the flat skew over every
       ``core_clk`` register is 83.4 ps at SS (project's clock tree check). Run S's top missed with
       76.3 ps (the output stage's gate cluster behind wire buffers that the balancing did not see);
       315dd82 balances the clusters again after the long-wire repair, and run T reads 32.5 ps (slice)
       and 14.2 ps (top), with a flat skew of 99.4 ps at SS (project's clock tree check). Run W
       (5316d01) reads 32.6 ps (slice) and 16.6 ps (top); its flat skew is 101.0 ps at SS and misses
       the 100 ps limit by 1.0 ps. Run Y (13ba536) reads 32.6 ps (slice) and a flat skew of 99.4 ps
       at SS, which passes by 0.6 ps; the walker's directory registers are still the earliest, and
       two rules that delay early register groups after the top's slew rounds failed at global
       route in trials (``runs/route.rst``). The flat check now counts
       the top's port delays from the reference pins of the top's hand-off SDC (accb237); with them
       run W's flat setup passes (+5.0 ps at SS), and run T's setup miss (-8.4 ps, counted from a
       slice register) is gone. Run Y's flat setup missed by 3.4 ps at SS on one ring address into
       ``u_slice3``'s configuration register, which the slice's view read 55.9 ps too well; with the
       setup-graded slice view in the top's flow (9f61c4f) run AA's flat setup passes (+6.2 ps), its
       top port skew reads 35.9 ps, and its flat skew missed by 1.2 ps (101.2 ps at SS). Run AE's
       flat timing passes (+6.0 ps setup at SS, +5.1 ps hold at FF) and its flat skew passes (86.6 ps
       at SS; run AC 94.0 ps).
   * - R10
     - The S3 budget of (943 - 30 - 25) / 1.11 = 800 ps assumed that launch and capture clocks arrive
       together. About 30 ps of local skew and 33 ps of clock derate on the unshared tree leave about
       740 ps.
     - medium
     - S3 is budgeted at 743 ps with 30 ps of local skew, and the RTL starts with one-hot states and
       precomputed pointers.
     - Placement run, 02:38 UTC, of the slice (in *Runs*). Setup slack at SS is +1.4 ps after
       placement and -41.7 ps after a trial global route. After detailed routing, run F's slice read
       -7.9 ps after one ECO round (u_queue.pick_index_q to candidate_valid_q, an S3 path), and trial F2,
       with a second round, passed ``signoff``'s slack check at +4.6 ps, run I's slice at +5.0 ps
       (``u_queue.left_index_q[4]`` to ``candidate_index_q[1]``), run M's at +6.3 ps, and run Q's (four
       ECO rounds, SIGNOFF PASS) at +5.9 ps, and run S's (SIGNOFF PASS inside ``make signoff`` and under
       ``--release``) at +6.1 ps, and run T's (SIGNOFF PASS inside ``make signoff``, a new route) at +6.1 ps. The worst S3 paths are in
       that run's timing reports, not in this document.
   * - R11
     - From the sender's launch edge to the ALU's capture edge, S0 to S4 take 6 cycles, not 4. No cycle
       is spare for a transport stage, and a testbench could report 4, 5 or 6 for the same design.
     - medium
     - The hit latency is defined from the launch edge to the capture edge. S0 to S4 meet the 6 cycles
       exactly and no stage is added.
     - Run ``workload``. Every timed hit must take exactly 6 cycles from the edge that launches it to
       the edge that captures its translation, and the run printed ``FIGURE hit_latency_cycles`` 6.
       The top's goal caps the figure at 6, and the goals check passed in the top's sign-off of 08:16 UTC
       and in the clean-checkout sign-off (13:41 UTC).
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
     - Slot s holds page P, whose fill has arrived and whose waiters have left, while its cache write waits
       up to 64 cycles for S1. An invalidation makes the slot stale, drops the write and walks again, and
       with no waiters it also frees the slot. A miss to page Q takes the slot, P's second walk returns into
       it, and Q's requests leave with P's frame.
     - An invalidation frees a filled slot that has no waiters, walks again only for a slot with waiters,
       and marks stale only a slot whose walk is still out, which then drops that fill. No slot frees while
       a walk that it sent is outstanding.
     - settled
     - Run ``cases``, case 1. The invalidation waits for S1 under key faults while P fills slot 0 and its
       waiter leaves, and a two-cycle gap lets it in with P's cache write still waiting. Page H misses right
       behind it into slot 0 and must leave with its own frame, with exactly two walks counted. Run
       ``invalidate`` also invalidates every slot of every slice while its walk is out and checks one walk
       more than misses. The pipeline model passes as well (:doc:`models`, finding 4).
   * - R17
     - A slotless head's relookup R has waited 64 cycles and takes S1, displacing the new request N. Both
       reach S3 together while a replay takes S4, so R, which hit, would have to park, and R and N would
       both need the queue's single write port.
     - No replay is picked in a cycle that would bring it to S4 against a relookup in S3. A relookup that
       hits always leaves, and only the displaced request writes the queue.
     - settled
     - Run ``cases``, cases 4 and 2. Replays use the read port in almost every cycle, and every relookup
       takes S1 after its 64-cycle wait beside a displaced request while replays are ready. The scoreboard
       checks each request once and in flow order. The pipeline model passes and holds off the replay pick
       while a relookup decides.
   * - R18
     - Request R passes its key check, misses and parks. Software revokes the key over the ring. If the
       slice answered ``cfg_`` in the write's S3, the ring would report completion before R leaves, and R
       would then leave with the revoked permission.
     - The write acts in S3, but the slice answers ``cfg_`` only when every request accepted before it
       has left.
     - settled
     - Run ``cases``, case 3. With every slot held by waiting cache writes, R1 parks slotless and R2, a hit
       of its flow with the same key, parks behind it. The key is made invalid while both wait, requests
       behind them fault before R1 leaves, and the answer must come after both have left. Every run also
       fails a key write or an invalidation answered while a request accepted before it is outstanding.
   * - R19
     - Replays hold the queue's single read port in every cycle, so a slotless request displaced by a forced
       cache write never gets the read port for its relookup.
     - A relookup that has waited 64 cycles gets the read port for one cycle, and no replay is picked
       in that cycle.
     - settled
     - Run ``cases``, case 4. Fault fills start a replay stream that fills the read port (888 replays in
       922 cycles, 302 in a row), a key write displaces a request, and every request must leave within
       6 + 2 x 64 + 32 cycles. The longest wait was 157 cycles.
   * - R20
     - A request is displaced while every page slot is free. A slotless head looks up again when a slot
       frees, but none is in use, so it waits for ever.
     - A displaced request parks slotless, and a slotless flow head starts its relookup whenever a slot
       is free.
     - settled
     - Run ``cases``, case 5. Under hits only, a key write displaces a request, which must leave within
       6 + 64 + 32 cycles (it took 77), and with the lane stopped right after a displacement the lane must
       be empty within 64 cycles (13). Both models pass.
   * - R21
     - The ATU's core reset discards the neighbor's bus transfers, because the bus has no ready and valid
       flip-flops held in reset drop what they hold.
     - No reset acts on the bus flip-flops, valid included.
     - settled
     - Run ``cases``, case 6. The neighbor sends in every cycle across the core reset alone and across both
       resets released together, and all 65 transfers of each must come out two cycles later. The agent's
       check in every run and run ``reset``'s 24 core resets under traffic cover the rest.

Run ``cases`` passed at both levels in the sign-off bench runs of 05:12 UTC (slice) and 05:14 UTC (top).

Where each case stands (none failed on the RTL, so none needed a change to the design):

- Case 1 (R16) is already handled, now shown by run ``cases`` (case 1) and run ``invalidate``.
- Case 2 (R17) is already handled, now shown by run ``cases`` (cases 4 and 2).
- Case 3 (R18) is already handled, now shown by run ``cases`` (case 3) and the answer check of every run.
- Case 4 (R19) is already handled, now shown by run ``cases`` (case 4).
- Case 5 (R20) is already handled, now shown by run ``cases`` (case 5).
- Case 6 (R21) is already handled, now shown by run ``cases`` (case 6) and the agent's check in every run.

Each of these checks was seen to fail once on a scratch copy of the RTL with the case's fault put back,
as :doc:`verification` describes.
