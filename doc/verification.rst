Verification
============

The testbench ``atu_top_tb`` drives ``atu_top`` only through its ports and checks everything it sees there
against the rules of *Rowlock-ATU interface*. It was written from that document and not from the RTL. It runs
under Verilator (``--binary --timing``) from the repository root, one test per run, chosen with ``+test=NAME``.

How the bench works
-------------------

Each of the four request lanes has a driver that holds a request until ``rq_ready`` takes it, and a
scoreboard that keeps every accepted request in order. A translated request must match the oldest outstanding
request of its flow on that lane, field by field, so order within a flow, exactly-once delivery and the outcome
are checked together. Every run ends by draining: every accepted request must leave within a time limit.

The expected outcome comes from a reference function in the bench that mirrors the Python model in
``model/atu_model.py`` (key check, walk, SEC-DED, permissions). The bench keeps two copies of the tables. One
holds what the hardware holds after the last ring write, the other what each slice is committed to. A request
that may meet a table change (a key write or an invalidation not yet answered, or a directory or leaf write not
yet followed by an invalidation of its slice) is allowed the old or the new outcome, as the specification
permits. Requests accepted after the answer must show the new one.

The register ring is driven as the upstream node. The bench sends its own accesses and, in some runs, flits for
other nodes. It checks that passing flits come out one ring cycle later (requests with hops reduced by one),
that immediate answers (BUSY, ERROR, RESET) take the slot of their request, and that every other response comes
in an empty slot, once, with the tag and address of its access.

A small agent drives the neighbor bus with random traffic in every run (in run ``cases`` also in every cycle,
or in none) and checks that ``nb_out`` equals ``nb_in`` two cycles earlier, and that the data holds while
``nb_out_valid`` is low.

Checks that hold in every run:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - per-flow order, exactly once, every field of ``tr_data``
     - ordering and outcome rules
   * - no more than 34 requests outstanding on a lane (32 queue entries, S4 and a replay read)
     - a request is accepted only when the queue could take it
   * - ``rq_ready`` high whenever 30 or fewer requests were outstanding at the edge before (the queue can then
       take them and the next one, even if one of them is still counted in S4)
     - ready drops only when the queue is full
   * - ``rq_ready`` and ``tr_valid`` low from the 8th cycle after the core reset pin falls until 3 cycles after
       it rises, and ``rq_ready`` high again within 14 cycles of the release
     - reset behaviour and minimum lengths
   * - ``ring_out_valid`` low from the 5th ring cycle of a ring reset
     - ring reset
   * - no key write or invalidation answered OK while its slice still holds a request that was accepted
       before the write was sent
     - the answer waits for every request accepted before the change
   * - neighbor bus two cycles exact, data held while invalid
     - neighbor bus

Nothing is judged before the resets have acted, and every table entry a run uses is written through the ring,
so the runs also pass from a random start state.

Runs
----

Table, directory and leaf contents are random per run (from ``+seed``). Times are Verilator wall-clock
seconds on the RTL from the sign-off bench run of the slice at 19:49 UTC on 2026-12-29 (``signoff run
--only lock,design,bench -j 3`` on the working tree with ``same_set_writes``, whose comments were reworded
before it was committed), which runs three at a time, about 12 seconds for all twelve. The bench as
committed passed at both levels again at 19:59 UTC, with the slice's runs taking about 18 seconds in all
beside the top's.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does
     - review rows
     - seconds
   * - ``+test=workload``
     - Warms 16 pages, then sends 2,000 hits back to back on every lane. Every hit must take exactly 6
       cycles. Prints ``FIGURE translations_per_cycle`` and ``FIGURE hit_latency_cycles`` over a 1,900-cycle
       window, and the window's start and end times for power. Checks the hit and walk counters.
     - R11
     - 0.5
   * - ``+test=replay``
     - Writes the tables of ``tests/cases/replay_tables.hex`` and sends the light, six-flow stream of
       ``tests/cases/replay_requests.hex`` with gaps, checking each result against the model's and the bench's
       function. Invalidations every few hundred cycles force more walks. Checks the fault counters exactly.
     - R5
     - 0.4
   * - ``+test=recover``
     - On lanes 0 and 2 one flow (a quarter of the requests, a new page every fourth of them) misses at the
       full input rate while the others hit. Then the lanes send only hits, and from the 350th of them each must
       deliver one translation in every one of 200 cycles. Reports the rate while the flow missed and the
       longest replay wait. A heavier phase (a new page every fourth request, with invalidations) is reported
       only.
     - R2
     - 0.5
   * - ``+test=stride``
     - One flow strides over 48 new pages at full rate. Then 16 flows take every slot, and a flow parks
       slotless with 16 more misses to those pages behind it, while the other lanes load the walker. Then
       every lane strides. Last, on every lane, a miss in the last free page slot must leave while seven
       misses of other flows keep walking (``walk_order``, below).
     - R1
     - 0.4
   * - ``+test=queue``
     - Every lane misses on new pages at full rate until ``rq_ready`` drops, which must happen. Then, on each
       lane, one to eight misses under full-rate key faults, whose cache writes wait 64 cycles each, and an
       occupancy read that must count exactly that many page slots in use. Then back-to-back misses to new
       pages with distinct frames, and hits right behind their own flow's miss.
     - R13, R14
     - 0.6
   * - ``+test=tableops``
     - Key writes under full-rate traffic of two flows per lane (each waits for its 64-cycle slot), changing
       permissions and tags. Then key faults mixed into a flow with misses parked: exactly three walks and
       four faults must be counted. Last, cache writes into one set two cycles apart
       (``same_set_writes``, below): after each of 16 rounds every lane's four pages of one emptied set
       must hit in 6 cycles, with exactly four walks per slice.
     - R3, R15
     - 1.4
   * - ``+test=invalidate``
     - Eight pages of one cache set under traffic while their leaf entries are rewritten and every slice
       invalidated. A page remapped and invalidated 15 to 25 cycles after its walk, under full-rate traffic
       and behind other fills, so that its cache write may still wait. The new entry is mostly a fault, which
       is never cached, so only a surviving cache write could bring the old translation back, and sparse
       requests to the page after the answer look in the cache. An invalidation while the walk is
       outstanding, followed by new pages that may reuse the slot, and one that issues as a cache write is
       granted. Four pages in each of the 128 sets, which must then all hit in 6 cycles without a walk, and
       again after every leaf entry changed. Then, in every page slot of every slice, an invalidation that
       acts while the slot's walk is out, with the lower slots filled and their cache writes waiting, and an
       unmapped page through the slot just before: the slice must count one walk more than misses. The same
       with ten waiters on the slot, one of them replaying as the invalidation acts and a miss joining right
       behind it, after which the slot must free. Then the replacement order in every set of every slice
       (``replacement_order``). The emptied cache is filled way by way, and in each of four rounds requests
       to three ways of every set, a sixth of them with a bad key tag, make the fourth way the victim, and
       the set's fifth page misses into it. Every request to a page that must still be cached has to hit
       in 6 cycles, and each round must count exactly 128 walks per slice. Every way of every set is the
       victim once.
     - R4, R7, R12, R16
     - 4.2
   * - ``+test=ring``
     - Reads and writes of every register kind, counters after reset and after clearing, ERROR for rejected
       and unmapped accesses, BUSY for a second access (also behind an invalidation under traffic), RESET
       while the core is held in reset, flits for other nodes in a quarter of the slots. SEC-DED through raw
       leaf writes: single errors in a data bit, a check bit and the parity bit are corrected and counted, a
       double error gives ECC_ERROR twice with two walks, and the repaired entry walks again. Every slice
       offset one bit away from key entry 0 or 63 or from a slice register, and outside the map (61
       offsets, 0x120 among them), is written and read in all four slices and must be answered with ERROR
       at once. Afterwards cached pages must still hit without a walk, and the counters and keys 0 to 5
       must read as before.
     - R8
     - 1.0
   * - ``+test=reset``
     - Traffic on every lane while the core reset, the ring reset and both together are applied for exactly
       40 ns at twelve offsets 5.3 ns apart across a ring access (key write or directory read or write), so
       every phase of its crossing is hit. The access must be answered once (OK or RESET) or, for a ring
       reset, dropped. An access follows in the first ring cycle after the release and is repeated until
       taken, then read back. Requests keep arriving across each reset.
     - R6
     - 1.2
   * - ``+test=random +seed=1``
     - Random tables with single and double errors, random traffic, and random table changes, invalidations,
       counter reads and unmapped accesses on the ring.
     -
     - 0.8
   * - ``+test=random +seed=2``
     - The same from another seed.
     -
     - 0.7
   * - ``+test=cases``
     - The six cases of the second review, each driven into its window (below).
     - R16 to R21
     - 0.4

The model's test cases are regenerated with ``python3 model/gen_cases.py --seed 1``.

Second review cases
-------------------

Run ``cases`` drives each case of the second review (R16 to R21 in :doc:`design_review`) into its window
from the ports. The bench cannot see the op lane, so it builds each window from rules of :doc:`plan`: under
full-rate traffic a table operation waits exactly 64 cycles for S1, a cycle without a request lets it in at
once, and a request that it displaces leaves no translation in its S4 slot. Key-fault requests keep S1 busy
without touching the cache or the page slots. Each case prints one line, and the lines below are from the
sign-off bench run of the slice at 05:12 UTC.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - case
     - window and check
     - printed
   * - 1
     - An invalidation waits for S1 under key faults while page P misses into slot 0, fills, and its waiter
       leaves, so P's cache write cannot start. A two-cycle gap lets the invalidation in, and page H, which it
       uncaches, misses right behind it into the lowest free slot, P's. H must leave with its own frame, H
       sent just before the gap must still hit, and the slice must count exactly two walks.
     - P accepted at edge 4409 and left at edge 4427, H took 8 cycles before the gap and 19 after it, 2
       walks
   * - 2
     - Within case 4's traffic, each relookup takes S1 after its 64-cycle wait while replays are ready,
       beside the request that it displaces. Every request must leave once and in flow order.
     - as case 4
   * - 3
     - Eight misses hold every page slot while their cache writes wait, so R1 parks slotless and R2, a hit of
       the same flow and key, parks behind it. The key is then made invalid over the ring. Requests behind
       them must start to fault while R1 is still parked, and both must leave before the answer.
     - R1 left at edge 5216 with status 1, R2 at edge 5218 with status 0, first fault behind them at edge
       5170, answer 130.8 ns after R2 left
   * - 4
     - Misses of four flows to unmapped pages park their next requests, and once the fault fills are in,
       every replay sends a new hit into the queue in its place, so replays use the read port in almost
       every cycle. A key write then displaces a request, and each relookup displaces the next. Every
       request must leave within 6 + 2 x 64 + 32 cycles, and replays must fill at least 128 cycles in a row
       and 90% of the 600-cycle window.
     - 888 replays in 922 cycles, at most 302 in consecutive cycles, longest wait 157 cycles on lane 3
   * - 5
     - Hits only, so no page slot is in use, and a key write displaces a request. With the traffic going on,
       that request must leave within 6 + 64 + 32 cycles. With the lane stopped right after a second
       displacement, the lane must be empty within 64 cycles.
     - displaced requests waited 77 cycles with traffic and 16 with the lane stopped, which was empty 13
       cycles later
   * - 6
     - The neighbor sends in every cycle from before the core reset alone, and before both resets, until
       20 cycles after their release. Every cycle's two-cycle check holds, and the transfers in and out
       must be equal, at least 60.
     - 65 neighbor transfers sent and 65 received across the core reset, and across both resets

Each check was seen to fail once on a scratch copy of the RTL with the case's fault put back, built
outside the repository: P walked again and H left with P's frame (case 1), requests left out of flow order
with the replay hold-off removed and the RTL's assertions taken out (case 2), the key write was answered
with a request still parked (case 3), a relookup waited past the bound without the forced read (case 4), the
lane did not drain when relookups started only as a slot freed (case 5), and transfers were lost with a
reset on the stage-1 valid (case 6).

Mutants
-------

``signoff`` draws 30 mutants over all modules and 20 more in control logic, at each level. The first
column below is the eleven runs without ``cases`` (slice run of 03:39 UTC, top run of 03:58 UTC) and the
second the twelve runs before the replacement and address tests (top run of 05:16 UTC, slice run of
05:29 UTC), both from ``signoff run --only mutants``. The third is the twelve runs above, from
``signoff run --only design,bench,mutants`` (slice run of 06:04 UTC, top run of 06:20 UTC), in which
design and bench passed as well.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - eleven runs
     - before
     - after
     - bar
   * - ``atu_slice``
     - all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 85%
   * - ``atu_slice``
     - control
     - 14 of 20 (70%)
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 70%
   * - ``atu_top``
     - all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 85%
   * - ``atu_top``
     - control
     - 18 of 20 (90%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 70%

With the cases run added alone (slice run of 04:14 UTC) no further mutant of the slice was caught, because
the design already handles the windows that it builds. In the last slice run one more control mutant
(106, the kill of a cache write in S2 by an invalidation in S3) was proved equivalent by ``signoff`` and
redrawn. The survivors (numbered as in ``mutants/mutants.csv``) got these tests:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - test added
   * - slice 15
     - a waiter that replays in the cycle in which a miss joins its re-walking slot is not counted out
     - ``join_at_release`` in run ``invalidate``: ten waiters, a replay as the invalidation acts and a miss
       right behind it, in every slot of every slice, after which the idle occupancy must read 0
   * - slice 21
     - the count of page slots in use in the occupancy register
     - ``busy_slots`` in run ``queue``: one to eight misses whose cache writes wait, read back exactly
   * - slice 98 and 108, top 101 and 103
     - whether a slot's walk counts as out, so that an invalidation makes the slot walk again
     - ``walk_in_flight`` in run ``invalidate``: an invalidation during the walk of every slot of every
       slice, with an exact walk count
   * - slice 17, top 9
     - one bit of one set's replacement tree inverted (set 69 of the slice) or stuck at 1 (set 58 of
       ``u_slice2``)
     - ``replacement_order`` in run ``invalidate``, which makes every way of every set the victim once.
       Both now fail there, with hits that take up to 19 cycles where 6 are required.
   * - slice 101
     - every set's tree updated in each cycle in which that set is not used, and left alone when it is
     - the same, caught the same way
   * - top 11
     - a slice decodes offset 0x120 as the invalidation register
     - the 61 unmapped neighbor offsets in run ``ring``, which do not catch it (below)

These are left, and why:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - slice 94 and 104
     - No output changes, by the following argument. Both act only in the cycle in which slot 2 (94) or
       slot 3 (104) is reserved for a relookup, and the reservation goes through the free-slot pointer. The
       pointer names only free slots, because a slot leaves the free state only by a take or a reservation
       through the pointer, and the pointer moves on at the same edge. A free slot has its walk, filled,
       pending and out flags clear and is not in the walk request register, since a slot frees only after
       its fill has come back or when it never walked. Mutant 94 lets ``pending_q`` of the reserved slot
       follow the later branches of the slot's update, and each of them needs the walk or the filled flag,
       so ``pending_q`` keeps its 0. Mutant 104 writes 0 to ``out_q``, which is already 0, and no walk of
       the slot can be sent in that cycle.
   * - slice 95
     - No output changes, by the following argument. The mutant drops ``!selected_q`` from the idle test of
       slot 3, which frees a filled slot. A slot's cache write is selected only while it is pending (the
       candidates are ``pending_q & ~selected_q``), and the two flags are cleared together when the write is
       done or an invalidation meets the filled slot. The only other place that clears ``pending_q`` is a
       kept fill, which finds the slot walking, and a slot only starts to walk with both flags clear. So
       ``selected_q`` is never set without ``pending_q``, and the idle test has the same value either way.
   * - top 5
     - Proved equivalent. The reset value of the op lane's wait counter is overwritten in the first cycle
       after reset, because the ready flag is reset too and the counter only counts while it is set. The
       proof put ``atu_slice_ops`` and a copy with the mutated reset value side by side on the same free
       inputs, from a start of zeros with a latch model of the clock gate, and SymbiYosys (abc pdr) proved
       every output equal in every cycle in 36 s. With the ready flag's reset value changed instead, the
       same setup fails at step 1. The setup was run outside the repository.
   * - top 11
     - The ring node answers every address outside the map with ERROR at once and loads its held access
       only for a known address, so a slice sees ``cfg_valid`` only with offsets 0x000 to 0x03F and 0x100
       to 0x105. For those the mutated compare gives the same result, because bit 5 is 0 at 0x100 to 0x105
       and bit 8 is 0 at the key entries. Run ``ring`` now checks 0x4120 to 0x7120 and the other unmapped
       neighbors. A scratch copy of the RTL built outside the repository, with the node also passing 0x120
       and the mutated compare, fails that check: the accesses were not answered at once, and the cached
       pages walked again because the writes had invalidated the slices.
   * - top 17
     - It changes a way SRAM's output only while the SRAM is idle. S3 only looks at way data that the S2
       register captured in the cycle after an enabled read, and a write cycle also reads, so the changed
       bit is never used. The slice's own run sets such mutants aside, but the top is too large for that
       analysis.

We also put mutants 94, 95 and 104 against ``atu_slice_pages`` alone in the same kind of side-by-side
setup. All three fail there, because free inputs make sequences that the slice never makes and that the
arguments above rule out (such as a reservation or a fill for a slot in the wrong state). The proof of
the whole slice that ``signoff`` tries did not finish within its minute, so these three rest on the
arguments.

Sign-off runs with the registered cfg_ port
-------------------------------------------

The slice registers its ``cfg_`` inputs since 9fdea26, which changed the RTL that the draws are made
from. Before that change the benches passed at both levels in ``signoff run --only lock,design,bench``
(22:52 UTC on 2026-12-25). Run F, ``make signoff`` from a clean clone of 00cf384 (2026-12-26), gave:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants, all draw
     - mutants, control draw
     - survivors
   * - ``atu_slice`` (report of 01:05 UTC)
     - twelve runs, 15 of 15 items
     - 99.5%, 99.6%
     - 30 of 30 (100%)
     - 17 of 20 (85%)
     - 94, 95 and 104, as above
   * - ``atu_top`` (report of 01:26 UTC, run without a layout)
     - twelve runs, 16 of 16 items
     - 99.7%, 99.7%
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 5, 17 and 109

Run I (2026-12-26, ``make signoff`` on a clone of 78ab089, slice sign-off ended 07:36 UTC) gave the
slice the same figures: twelve runs with 15 of 15 items, 99.5% of lines and 99.6% of branches, 30 of 30
mutants of the whole draw and 17 of 20 of the control draw with survivors 94, 95 and 104. Its bench
already carries ``walk_order`` (below). The top's sign-off of the same run (from 08:50 UTC) passed the
bench with 16 of 16 items, measured 99.7% of lines and 99.7% of branches, and caught 28 of 30 mutants of
the whole draw and 20 of 20 of the control draw. Survivors 5 and 17 are left, and 109 is caught, in the
tool's own draw.

Run M's slice sign-off (2026-12-26, report of 14:37 UTC, a resumed ``make signoff`` on 73d09d5 with the
same RTL and bench) gave the same slice figures again: twelve runs, 99.5% of lines and 99.6% of
branches, 30 of 30 and 17 of 20. Run M's top did not reach its sign-off.

Run Q (2026-12-26, ``make signoff`` from an empty build folder on a0c7b8f, the same RTL and bench) gave
the same figures at both levels, in its own sign-off runs (slice 18:53 UTC, top about 21:38 UTC) and in
the release runs on its build (slice 20:03 UTC on 2b60f8b, top from 21:07 UTC on 30a8f25): the slice
twelve runs with 15 of 15 items, 99.5% of lines and 99.6% of branches, 30 of 30 and 17 of 20 (survivors
94, 95 and 104); the top 16 of 16 items, 99.7% and 99.7%, 28 of 30 and 20 of 20 (survivors 5 and 17).

Run S (``make signoff`` from an empty build folder on 8477436, started 23:50 UTC on 2026-12-26, the
same RTL and bench) gave the slice the same figures in its own sign-off (02:01 UTC on 2026-12-27) and in
its release run (03:40 UTC, on 3cc244c): fifteen of fifteen bench items, 99.5% of lines and 99.6% of
branches, 100% of the whole draw and 85% of the control draw. ``make ci`` passed 11 of 11 on a clean
clone of b3e0fe9 with an empty HOME (6 cores, 03:48 to about 04:15 UTC on 2026-12-27).

Run T (``make signoff NUM_THREADS=7 TOP_THREADS=12`` from an empty build folder on 315dd82, started
08:48 UTC on 2026-12-27, the same RTL and bench) gave the slice the same figures in its own sign-off
(11:15 UTC): fifteen of fifteen bench items, 99.5% of lines and 99.6% of branches, 30 of 30 of the whole
draw and 17 of 20 of the control draw; and the top in its own sign-off (about 14:12 UTC): sixteen of
sixteen bench items, 99.7% of lines and 99.7% of branches, 28 of 30 and 20 of 20. ``.ci/run``
(``make ci``) passed 11 of 11 on clean clones of 8484da1 (4 cores, 12:11 to 12:50 UTC), f0e3003 (6 cores,
13:36 to 13:54 UTC) and 70db1a4 (6 cores, 14:31 to 14:48 UTC), each with an empty HOME; the commits after
70db1a4 change records and documents only.

Run W (``make signoff NUM_THREADS=7 TOP_THREADS=12`` from an empty build folder on 5316d01, started
17:05 UTC on 2026-12-27, the same RTL and bench) gave the slice the same figures in its own sign-off
(about 18:20 UTC): fifteen of fifteen bench items, 99.5% of lines and 99.6% of branches, 30 of 30 of
the whole draw and 17 of 20 of the control draw; and the top in its own sign-off (about 19:45 UTC):
sixteen of sixteen bench items, 99.7% of lines and 99.7% of branches, 28 of 30 and 20 of 20 (survivors
5 and 17 as in run T). ``.ci/run`` (``make ci``) passed 11 of 11 on a clean clone of 4c1404e with an
empty HOME (6 cores, 15:55 to about 16:10 UTC), and on a clean clone of 2c26039 (5316d01 with run W's
records; 12 cores, 19:51 to 20:00 UTC).

Run Y (``make signoff NUM_THREADS=7 TOP_THREADS=12`` from an empty build folder on 13ba536, started
23:02 UTC on 2026-12-27, the same RTL and bench) gave the slice the same figures in its own sign-off
(about 00:36 UTC on 2026-12-28, and again in the resumed sign-off at 02:39 UTC): fifteen of fifteen
bench items, 99.5% of lines and 99.6% of branches, 100% of the whole draw and 85% of the control
draw; and the top in the resumed sign-off on 6d0a92d (02:25 to 02:54 UTC): sixteen of sixteen bench
items, and in the top's second sign-off run on the same build (02:54 to 03:20 UTC) 99.7% of lines and
99.7% of branches, 28 of 30 of the whole draw and 20 of 20 of the control draw. ``.ci/run`` (``make
ci``) passed 11 of 11 on a clean clone of 2c086af with an empty HOME (12 cores, 03:02 to 03:13 UTC).

Run AA (``make signoff NUM_THREADS=7 TOP_THREADS=12`` from an empty build folder on 9f61c4f, 04:14 to
07:49 UTC on 2026-12-28, straight through, the same RTL and bench) gave the slice fifteen of fifteen
bench items, 99.5% of lines and 99.6% of branches, 30 of 30 of the whole draw and 17 of 20 of the
control draw, and the top sixteen of sixteen bench items, 99.7% of lines and 99.7% of branches, 28 of
30 and 20 of 20, in the sign-offs inside ``make signoff``; the release runs on the same build read
the same. ``make model`` on a clean clone of f991004 (07:27 UTC) found no error in its four runs.

Top survivors 5 and 17 are the kinds described above (a reset value that the first cycle overwrites, and
a way SRAM's output while it is idle), now at other numbers because the draw is new. Survivor 109 is new.
It holds the rotation register of ``u_slice2``'s walk request stage (``above_q`` in ``atu_slice_pages``)
at its reset value, so that the stage always sends the lowest queued slot first instead of rotating past
the slot it sent last. Every walk is still sent and every translation is still right, so only the order
and the latency of walks within one slice change, and no run checked that order. A test must make one
slice hold walks in several slots while a lower slot keeps being queued again, and check that a higher
slot is not passed over.

Run ``stride`` now ends with such a test (``walk_order``), on all four lanes at once and in three rounds.
Each idle slice gets seven misses of other flows to new unmapped pages and then the watched miss, which
takes the last free page slot. A new competing miss is sent for each one that leaves with PAGE_FAULT, so
the lower slots keep walking until the watched miss of every lane has left. The watched miss, and every
other request of the phase, must leave within 1,000 cycles. The check rests on two rules of
:doc:`interface` (Ordering and latency): every accepted request leaves, and a slice sends the walks of its
page slots round robin, so no slot is passed over while the others keep walking. The sentence on the walk
order was added to the interface with this test, and it describes the rotation that the RTL already had.
The limit is not a specified latency. In the
top's bench run of 05:52 UTC on 2026-12-26 (``signoff run --only bench`` on 46a9cf8 with this test, 16
of 16 items) the watched misses left after 40 to 43 cycles, and run ``stride`` took 0.36 s. A scratch
copy of the RTL, built outside the repository at 05:51 UTC with the update of ``above_q`` removed in
``u_slice2`` alone, failed run ``stride`` with six errors. In each round lane 2's watched miss was still
waiting after 993 cycles while 245 or 246 competing misses had walked and left, and the eleven other runs
passed on that copy. A slice that reorders walks without passing a slot over for as long as the others
keep walking would still pass. The top's mutants check of run I (2026-12-26, from 08:50 UTC) ran with this
test and caught 109.

Cache writes into one set, two cycles apart
-------------------------------------------

The way of a cache write is chosen in the cycle before the write takes S1, and a write to the same set that
took S1 two cycles earlier is then a stage ahead with its valid bit not yet set, so its way must count as
taken (:doc:`plan`, Cache replacement; :doc:`interface`, Cache replacement, gives the bound seen at the
ports). Run ``invalidate`` makes such pairs of writes in its first phase, but no run checked afterwards that
both pages stayed cached. With the compare of that stage's way inverted in ``atu_slice`` (``s1_a_way_q !=
2'(w)`` in place of ``==`` in ``victim_busy``), a scratch copy of the RTL built outside the repository
passed all twelve runs of the bench as it stood before this test (2026-12-29, 19:49 to 19:51 UTC). In that
copy the second write takes the way of the write just ahead of it, and the earlier write's page is lost.

``same_set_writes``, at the end of run ``tableops``, makes such writes on all four lanes. In each of 16
rounds it empties every slice, warms the 16 hot pages, and sends each lane four misses to four pages of one
set (sets 48 to 51, from four directory entries 32 apart) followed by hits at the full rate. The hits hold
the op lane, so the fills' cache writes wait, and when the hits stop the writes still waiting issue one
every two cycles. The hits last 20 + 9 x round + 3 x lane cycles, so the stop falls at different points of
the fills. After the lane has been idle for 100 cycles, all four pages must hit in 6 cycles, and the slice's
walk counter must have grown by exactly four.

On the scratch copy with the fault and this test (19:51 to 19:52 UTC), run ``tableops`` fails in the first
two rounds on every lane, with hits that take 19 to 28 cycles and seven walks for four pages in every slice,
and the bench stops at its 40th error; the eleven other runs pass. Without the fault all twelve runs pass at
both levels (the bench runs of 19:49 UTC above). A probe in another scratch copy of the bench (not in the
repository, since the bench does not reach inside the design) counted 116 cache writes, 28 to 30 per slice,
that took S1 two cycles after a write to the same set, all of them in ``same_set_writes`` (19:46 UTC). The
test checks that no page of the set is lost, not which way each write takes.

Not covered
-----------

- ``PAGES`` = 16. The review asks for the striding run at 8 and 16 outstanding pages. The bench cannot
  override the design's parameter, so only the value the design is built with (8) is run.
- Scan. The bench holds ``scan_en`` and ``scan_in`` at 0.
- Internal timing that the ports do not show is built from the rules of :doc:`plan` rather than observed.
  Whether a remap meets a cache write that is still waiting is left to traffic in run ``invalidate``. The
  cases run and the per-slot invalidations check the walk counts, frames and waits that follow from the
  windows they build.
- The occupancy register is checked when the slice is idle and, for the page slots, while one to eight
  cache writes wait.
- The replacement order is checked only with every cache write made before the next request to its set.
  Where :doc:`interface` leaves the order free (a pending write that meets requests to its set, or two
  pending writes to one set), only its one bound is checked, by ``same_set_writes``: four pending writes
  into an emptied set must all stay cached. Which way each of them takes is not checked, and neither is
  a set that holds valid ways and pending writes at once.
