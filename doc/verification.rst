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

A small agent drives the neighbor bus with random traffic in every run and checks that ``nb_out`` equals
``nb_in`` two cycles earlier, and that the data holds while ``nb_out_valid`` is low.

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
   * - neighbor bus two cycles exact, data held while invalid
     - neighbor bus

Nothing is judged before the resets have acted, and every table entry a run uses is written through the ring,
so the runs also pass from a random start state.

Runs
----

Table, directory and leaf contents are random per run (from ``+seed``). Times are Verilator wall-clock
seconds on the RTL, one run at a time, about 17 seconds for all eleven.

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
     - 1.3
   * - ``+test=replay``
     - Writes the tables of ``tests/cases/replay_tables.hex`` and sends the light, six-flow stream of
       ``tests/cases/replay_requests.hex`` with gaps, checking each result against the model's and the bench's
       function. Invalidations every few hundred cycles force more walks. Checks the fault counters exactly.
     - R5
     - 1.0
   * - ``+test=recover``
     - On lanes 0 and 2 one flow (a quarter of the requests, a new page every fourth of them) misses at the
       full input rate while the others hit. Then the lanes send only hits, and from the 350th of them each must
       deliver one translation in every one of 200 cycles. Reports the rate while the flow missed and the
       longest replay wait. A heavier phase (a new page every fourth request, with invalidations) is reported
       only.
     - R2
     - 1.5
   * - ``+test=stride``
     - One flow strides over 48 new pages at full rate. Then 16 flows take every slot, and a flow parks
       slotless with 16 more misses to those pages behind it, while the other lanes load the walker. Then
       every lane strides.
     - R1
     - 1.1
   * - ``+test=queue``
     - Every lane misses on new pages at full rate until ``rq_ready`` drops, which must happen. Then
       back-to-back misses to new pages with distinct frames, and hits right behind their own flow's miss.
     - R13, R14
     - 0.9
   * - ``+test=tableops``
     - Key writes under full-rate traffic of two flows per lane (each waits for its 64-cycle slot), changing
       permissions and tags. Then key faults mixed into a flow with misses parked: exactly three walks and
       four faults must be counted.
     - R3, R15
     - 1.4
   * - ``+test=invalidate``
     - Eight pages of one cache set under traffic while their leaf entries are rewritten and every slice
       invalidated. A page remapped and invalidated 15 to 25 cycles after its walk, under full-rate traffic
       and behind other fills, so that its cache write may still wait. The new entry is mostly a fault, which
       is never cached, so only a surviving cache write could bring the old translation back, and sparse
       requests to the page after the answer look in the cache. An invalidation while the walk is
       outstanding, followed by new pages that may reuse the slot.
     - R4, R7, R12
     - 2.0
   * - ``+test=ring``
     - Reads and writes of every register kind, counters after reset and after clearing, ERROR for rejected
       and unmapped accesses, BUSY for a second access (also behind an invalidation under traffic), RESET
       while the core is held in reset, flits for other nodes in a quarter of the slots. SEC-DED through raw
       leaf writes: single errors in a data bit, a check bit and the parity bit are corrected and counted, a
       double error gives ECC_ERROR twice with two walks, and the repaired entry walks again.
     - R8
     - 1.5
   * - ``+test=reset``
     - Traffic on every lane while the core reset, the ring reset and both together are applied for exactly
       40 ns at twelve offsets 5.3 ns apart across a ring access (key write or directory read or write), so
       every phase of its crossing is hit. The access must be answered once (OK or RESET) or, for a ring
       reset, dropped. An access follows in the first ring cycle after the release and is repeated until
       taken, then read back. Requests keep arriving across each reset.
     - R6
     - 2.7
   * - ``+test=random +seed=1``
     - Random tables with single and double errors, random traffic, and random table changes, invalidations,
       counter reads and unmapped accesses on the ring.
     -
     - 1.6
   * - ``+test=random +seed=2``
     - The same from another seed.
     -
     - 2.2

The model's test cases are regenerated with ``python3 model/gen_cases.py --seed 1``.

Not covered
-----------

- ``PAGES`` = 8. The review asks for the striding run at 8 and 16 outstanding pages. The bench cannot
  override the design's parameter, so only the value the design is built with (16) is run.
- Scan. The bench holds ``scan_en`` and ``scan_in`` at 0.
- Internal timing that the ports do not show: whether a remap hits a cache write that is still waiting, or an
  invalidation a walk that is still outstanding, is not observed. The runs send the traffic that makes these
  cases likely, and check the outcome rules in all of them.
- The occupancy register is checked only when the slice is idle.
