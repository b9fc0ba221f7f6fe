Rowlock-ATU interface
=====================

Rowlock-ATU (``atu_top``) translates the buffer addresses of the reduction engine in four request lanes,
one for each of its slices (``atu_slice``), and it also carries a neighbor's bus and a register-ring node.
Everything that can be seen at the ports and registers of both levels is specified here, fully enough to
write a testbench from it alone. The internal design is in :doc:`plan`.

Clocks and resets
-----------------

``core_clk`` runs at 1.06 GHz (943 ps). ``ring_clk`` runs at 200 MHz and is asynchronous to ``core_clk``.
Every port is sampled or launched on the rising edge of its own clock.

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes a three-stage
synchronizer in its own domain, so assertion and release both take effect three to four cycles of that
domain after the pin changes. Each must be held low for at least 40 ns with both clocks running. That
covers the synchronizers in both domains and the four-phase handshake between them.

The two resets are independent:

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running
   * - core reset
     - Every request in flight and parked, the page slots, the cache's valid bits, the key table's and the
       directory's valid bits, the walker, the counters and the core side of the ring node. ``rq_ready``
       is low and ``tr_valid`` is low from the sixth or seventh core cycle after the pin falls
       (synchronizer, the slice's reset register and the registered ready) until the slice has left
       reset. No request that was accepted before or during the reset leaves.
     - The neighbor bus and the ring side of the ring node. A ring access to this node is answered with
       status RESET while the core is in reset, and an access that was crossing when the core reset
       started is answered with RESET, unless the core side had already performed it, in which case it
       may be answered normally, with its result from before the reset. A write answered with RESET may
       or may not have taken effect.
   * - ring reset
     - The ring side of the ring node: the flit pipeline, the access it holds and its pending answer.
       ``ring_out_valid`` is low during the reset and flits that arrive are dropped.
     - All core logic. An access that the core side was performing is completed, its answer is dropped,
       and the ring side starts no access until the core side's handshake has returned to idle.

SRAM contents are not cleared by any reset. The valid bits that decide whether a key entry, a directory
entry or a cache way is used are flip-flops and are cleared, so after a core reset every key is invalid,
every walk returns PAGE_FAULT and the cache is empty until software writes the tables again.

``rq_ready`` is high again within 8 core cycles of the core reset's release at the synchronizer output.
A request launched in the first cycle in which ``rq_ready`` is high is accepted normally.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rq_valid``
     - in
     - 4
     - core
     - request valid, one bit per slice
   * - ``rq_data``
     - in
     - 384
     - core
     - requests, slice i on bits [96i+95:96i]
   * - ``rq_ready``
     - out
     - 4
     - core
     - request ready, one bit per slice, registered
   * - ``tr_valid``
     - out
     - 4
     - core
     - translated request valid, one bit per slice
   * - ``tr_data``
     - out
     - 320
     - core
     - translated requests, slice i on bits [80i+79:80i]
   * - ``nb_in_valid``, ``nb_in_data``
     - in
     - 1, 576
     - core
     - neighbor bus in (north edge)
   * - ``nb_out_valid``, ``nb_out_data``
     - out
     - 1, 576
     - core
     - neighbor bus out (south edge)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - ring
     - register ring flit in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - ring
     - register ring flit out
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains 0 to 7 in ``core_clk``, chain 8 in ``ring_clk``

Requests and translated requests
--------------------------------

A request transfers on a rising edge at which ``rq_valid[i]`` and ``rq_ready[i]`` are both high.
``rq_ready`` is registered, so it never depends on ``rq_valid`` in the same cycle. There is no ready on
the translated side: the reduction ALU takes ``tr_data`` in every cycle in which ``tr_valid`` is high.

.. list-table:: Request (96 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [95:92]
     - opcode
     - operation, whose bits [3:2] give its class (below)
   * - [91:82]
     - flow
     - flow ID, which orders requests within a slice
   * - [81:66]
     - handle
     - buffer handle
   * - [65:60]
     - key index
     - key table entry
   * - [59:48]
     - key tag
     - must equal the entry's tag
   * - [47:0]
     - vaddr
     - virtual address, with VPN vaddr[47:12] and page offset vaddr[11:0]

.. list-table:: Translated request (80 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [79:77]
     - status
     - outcome (below)
   * - [76:74]
     - perm
     - granted permissions, the AND of the key's and the page's; 0 unless status is OK
   * - [73:70]
     - attr
     - page attributes; 0 unless status is OK
   * - [69:66]
     - opcode
     - copied from the request
   * - [65:56]
     - flow
     - copied from the request
   * - [55:40]
     - handle
     - copied from the request
   * - [39:0]
     - paddr
     - {PPN, vaddr[11:0]}; 0 unless status is OK

.. list-table:: Status
   :header-rows: 1

   * - code
     - name
     - when
   * - 0
     - OK
     - key valid and matching, page mapped, permissions sufficient
   * - 1
     - KEY_FAULT
     - key entry invalid, or its tag or handle base does not match
   * - 2
     - PERM_FAULT
     - key and page are good, but the granted permissions lack one that the opcode class needs
   * - 3
     - PAGE_FAULT
     - the walk found no valid directory entry for the VPN, or the leaf entry is invalid
   * - 4
     - ECC_ERROR
     - the leaf entry had an uncorrectable (double-bit) error

Codes 5 to 7 are never sent. The key is checked first, then the walk's result, then the permissions. A
request whose key fails leaves with KEY_FAULT and never causes a walk, and a PAGE_FAULT or ECC_ERROR wins
over a missing permission.

Permissions are three bits: [0] read, [1] write, [2] reduce. The opcode class (opcode[3:2]) needs read
(class 0), write (class 1), reduce (class 2) or all three (class 3).

Key check
~~~~~~~~~

Each slice has a 64-entry key table. An entry is 28 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [27]
     - valid
   * - [26:15]
     - tag
   * - [14:12]
     - key permissions
   * - [11:0]
     - handle base

A request passes the key check when the entry at its key index is valid (the stored bit and the entry's
valid flip-flop, which a core reset clears and a write sets to bit 27), its tag equals the key tag and its
handle base equals handle[15:4]. One key thus grants access to 16 buffer handles.

Ordering and latency
~~~~~~~~~~~~~~~~~~~~

Every accepted request leaves exactly once on ``tr_`` of its own slice, unless a core reset intervenes.
Requests of one flow in one slice leave in the order in which they were accepted. The order between
different flows, and between slices, is free.

The hit latency is counted from the edge at which the sender launches the request to the edge at which the
ALU captures the translation. It is exactly 6 cycles when the translation is cached or its page slot is
filled, or its key fails, its flow has nothing parked, no replay takes the output in that cycle and no
operation takes its place in the pipeline: a request launched at edge 0 is captured by the slice at
edge 1 and by the ALU at edge 6. With such traffic on every lane, each slice delivers one translation per
cycle, four per cycle in total. No other latency is bounded. Under input in every cycle, each operation
that takes a request's place leaves that request to be looked up again later, one at a time, so a backlog
drains only when the lane has free cycles. A request and the later requests of its flow were seen to wait
about 1,900 cycles with misses of 4 requests in every 1,500.

A request that misses is parked and leaves when its fill has arrived and every older request of its flow
has left. Requests of other flows keep passing. ``rq_ready`` drops only when the 32-entry miss queue of the
slice could not take every request still in flight plus the next one.

A slice sends the walks of its page slots round robin, starting after the slot that it sent last, so a
slot whose walk is queued is passed over by each other slot at most once.

Translations and table changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A translation comes from the slice's cache, from a page slot, or from a walk of the top's tables. The
walker reads the tables as they are when it performs the walk, so a change to the directory or the leaf
table is not seen by cached translations. Software changes a mapping by writing the tables and then
writing the invalidate register of each slice.

Where a request meets a table change, the outcome is as follows:

.. list-table::
   :header-rows: 1

   * - the request meets
     - outcome
   * - a key-table write to its slice
     - A request accepted before the write's ring answer leaves ``ring_out`` is checked against either
       the old or the new entry. The answer is sent only when every request accepted before the write has
       left the slice, so every request accepted after the answer sees the new entry. The answer may also
       wait for requests accepted after the access, up to the cycle in which the operation takes its turn
       in the pipeline. No other bound is given.
   * - an invalidation of its slice
     - A request accepted before the answer uses either the old or the new mapping. The answer is sent only
       when every request accepted before the invalidation has left. A request accepted after the answer
       never uses a translation from before the invalidation. The answer may also wait for requests
       accepted after the access, up to the cycle in which the operation takes its turn in the pipeline.
       No other bound is given. An invalidation can make the slice walk a page again, also when no
       request is left waiting for that walk, and the walk counter counts each such walk.
   * - a directory or leaf write
     - A walk performed after the write's answer reads the new entry. Cached translations are unchanged
       until the slice is invalidated.
   * - a fill with ECC_ERROR or PAGE_FAULT
     - Every request waiting for that walk leaves with that status, and so does a new request to the page
       while its slot holds the result. The result is never cached, so the next request to the page after
       the slot frees walks again.
   * - a corrected single-bit error
     - The walk returns the corrected entry with status OK, and the corrected-error counter counts one.

Two requests of different flows to one page, one set or one queue entry do not affect each other's
outcome, only their timing.

Cache replacement
~~~~~~~~~~~~~~~~~

Each slice caches good translations in 128 sets of four ways, and a page's set is VPN[6:0]. The cache is
seen at the ports only in timing and in the walk counter. A request whose page is cached causes no walk,
and without contention it leaves in exactly 6 cycles, while a request with a good key whose page is
neither cached nor in a page slot walks. The replacement order is given here so that a test can predict
which pages walk.

A good fill is written to the lowest empty way of its set. In a full set it replaces the way that a tree
of three bits (pseudo-LRU) points to, and every use of a way turns the tree away from that way:

.. list-table::
   :header-rows: 1

   * - bit
     - points to
     - after a use of way w
   * - 0
     - ways 0 and 1 (0) or ways 2 and 3 (1)
     - the inverse of w[1]
   * - 1
     - way 0 (0) or way 1 (1), when bit 0 is 0
     - the inverse of w[0] if w is 0 or 1, else unchanged
   * - 2
     - way 2 (0) or way 3 (1), when bit 0 is 1
     - the inverse of w[0] if w is 2 or 3, else unchanged

A request uses the way that holds its page whatever its outcome, so a request that leaves with KEY_FAULT
or PERM_FAULT counts as well. The cache write of a fill uses the way that it fills. An invalidation
empties every way and leaves the trees as they are.

For example, pages A, B, C and D that miss one after another into an empty set take ways 0 to 3. After
requests to B, C and D, a miss to E replaces A, and after requests to A, C and D it replaces B. In general,
requests to the three other ways, starting with the one that shares the pair, make a way the next
victim whatever the tree held before.

A fill is written into the cache some cycles after it arrives, in a cycle in which the slice gets no new
request. Under full-rate traffic a cache write, key-table read or write, invalidation or relookup waits
64 cycles and then takes the place of a request, whose lookup comes later. The order above is therefore exact for a request that
meets no pending cache write to its set and follows a cycle without a request within the last 64 cycles
of its lane. Otherwise the order in which the request and the writes use the tree is free, and so is the
way that a second pending write to the set takes, with one bound: while the set has an empty way, a write
never takes a way that an earlier write to the set since the last invalidation has filled or is still
filling. So a set that gets no more fills than it has empty ways keeps them all until the next
invalidation. Every write has been made when all requests of the slice have left and its lane has then
been idle for 100 cycles.

Neighbor bus
------------

``nb_out_valid`` and ``nb_out_data`` at edge k+2 equal ``nb_in_valid`` and ``nb_in_data`` sampled at edge
k, exactly two cycles, bit for bit. While ``nb_out_valid`` is low, ``nb_out_data`` holds the last data
that was valid. No reset acts on the bus, so it passes every transfer through a core reset. After power-up
``nb_out_valid`` is known two cycles after ``nb_in_valid`` is.

Register ring
-------------

The ring carries one 64-bit flit per ``ring_clk`` cycle from node to node with no backpressure. The node
registers ``ring_in`` and drives ``ring_out`` one cycle later.

.. list-table:: Flit (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:60]
     - hops
     - in a request, the number of nodes still to pass. This node takes a request whose hops are 0 and
       passes others with hops reduced by one. Responses pass unchanged.
   * - [59:58]
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved (passed unchanged)
   * - [57:56]
     - status
     - 0 OK, 1 BUSY, 2 ERROR, 3 RESET in a response, and 0 in a request
   * - [55:48]
     - tag
     - chosen by the sender, copied into the response
   * - [47:32]
     - address
     - register address, counting 32-bit registers
   * - [31:0]
     - data
     - write data, or read data in a response; 0 in a write's response

A request that this node takes leaves an empty slot (``ring_out_valid`` low) unless its answer is
immediate. The node holds one access at a time, from the cycle it takes it until its response has left on
``ring_out``. It answers at once, in the slot of the request, in these cases, checked in this order:

- BUSY when it already holds an access,
- RESET when the core is in reset or the core side's handshake has not returned to idle after a core reset,
- ERROR when the address is not in the map below.

Otherwise the access crosses to the core domain, is performed, and its response is sent in the first empty
slot after it returns. A response has hops 0, kind 2, the request's tag and address, and for a read
with status OK the data; its data is 0 otherwise. An access that the core rejects (a write to a read-only register) is answered with ERROR.

Register map
~~~~~~~~~~~~

Addresses count 32-bit registers. 64-bit table entries take two addresses, low half first. Writing a low
half stores it in a staging register, and writing the high half writes the whole entry from the staging
register and the new high half. The staging register is shared by the directory and the leaf table.
Reads return the addressed half directly, except that the valid bit of a directory entry (bit 63) or a
key entry (bit 27) reads as the AND of the stored bit and its valid flip-flop, so an entry written before
a core reset reads as invalid.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000 + 2i, + 2i+1
     - directory entry i (0 to 255)
     - read, write
     - 64-bit directory entry, below
   * - 0x1000 + 2j, + 2j+1
     - leaf entry j (0 to 2047)
     - read, write
     - 64-bit leaf codeword, raw, below
   * - 0x2000
     - corrected errors
     - read, write clears
     - count of single-bit errors corrected by walks
   * - 0x2001
     - uncorrectable errors
     - read, write clears
     - count of walks that found a double-bit error
   * - 0x4000 + 0x1000 s + k
     - key entry k (0 to 63) of slice s (0 to 3)
     - read, write
     - 28-bit key entry in [27:0], [31:28] read as 0
   * - 0x4100 + 0x1000 s
     - invalidate slice s
     - write
     - any data; reads answer ERROR
   * - 0x4101 + 0x1000 s
     - hits of slice s
     - read, write clears
     - requests that left with status OK, except those that waited in a page slot for its fill
   * - 0x4102 + 0x1000 s
     - walks of slice s
     - read, write clears
     - walk requests sent
   * - 0x4103 + 0x1000 s
     - replays of slice s
     - read, write clears
     - requests that left from the miss queue
   * - 0x4104 + 0x1000 s
     - faults of slice s
     - read, write clears
     - requests that left with status other than OK
   * - 0x4105 + 0x1000 s
     - occupancy of slice s
     - read
     - [5:0] miss queue entries in use, [12:8] page slots in use; writes answer ERROR

Counters are 32 bits and wrap.

.. list-table:: Directory entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - valid
   * - [62:37]
     - VPN[35:10]
   * - [36:28]
     - leaf row (0 to 511)
   * - [27:0]
     - reserved, stored and returned as written

A walk for VPN v reads directory entry v[9:2]. It finds a page when the entry is valid (its stored bit and
the valid flip-flop, which a core reset clears) and its VPN field equals v[35:10]. It then reads leaf entry
j = 4 x row + v[1:0]. Each directory entry so maps four consecutive pages.

.. list-table:: Leaf entry data (57 bits)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [28:1]
     - PPN
   * - [31:29]
     - page permissions
   * - [35:32]
     - attributes
   * - [56:36]
     - reserved

The leaf codeword is (64,57) SEC-DED. Codeword bits [56:0] hold the data d, bits [62:57] the check bits c[5:0],
and bit [63] the overall parity p. The Hamming positions run from 1 to 63: check bit c[i] sits at position
2^i, and data bit d[j] at the j-th position, counting from 3 upwards, that is not a power of two (d[0] at 3,
d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9, and so on to d[56] at 63). Check bit c[i] is the XOR of every
data bit whose position has bit i set, and p is the XOR of codeword bits [62:0].

A walk recomputes the syndrome s (the stored check bits XOR the check bits of the stored data) and the
parity of all 64 bits. With parity odd, the single bit at position s is corrected (s = 0 means p itself).
With parity even and s not 0, the entry has a double-bit error and the walk returns ECC_ERROR. Corrected
entries are not written back.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 7 hold ``core_clk`` flip-flops
(chain i of ``u_slice0`` to ``u_slice3`` in turn, then the top's own) and chain 8 the ``ring_clk``
flip-flops. Scan flip-flops have only an inverted output, so a chain may invert the data. Chain lengths and
inversions are written by the flow. Clock gates pass the clock while ``scan_en`` is 1.

Slice ports
-----------

``atu_slice`` is the unit placed four times. Its ``rq_`` and ``tr_`` ports carry one lane of the top's
ports, and three interfaces on its east edge connect it to the top. All are in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered by the top
   * - ``rq_valid``, ``rq_data``, ``rq_ready``
     - in, in, out
     - 1, 96, 1
     - requests
   * - ``tr_valid``, ``tr_data``
     - out
     - 1, 80
     - translated requests
   * - ``wk_valid``, ``wk_vpn``, ``wk_slot``
     - out
     - 1, 36, 5
     - walk request
   * - ``wk_ready``
     - in
     - 1
     - walk request ready, registered by the top
   * - ``fl_valid``, ``fl_slot``, ``fl_status``, ``fl_ppn``, ``fl_perm``, ``fl_attr``
     - in
     - 1, 5, 3, 28, 3, 4
     - fill
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - register access
   * - ``cfg_done``, ``cfg_status``, ``cfg_rdata``
     - out
     - 1, 2, 32
     - register access answer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan chains

While ``rst_n`` is low, ``rq_ready``, ``tr_valid``, ``wk_valid`` and ``cfg_done`` are low from the first
edge at which it is sampled low.

A walk request transfers on an edge at which ``wk_valid`` and ``wk_ready`` are both high. The slice holds
``wk_vpn`` and ``wk_slot`` stable while ``wk_valid`` waits. Every walk request gets exactly one fill, a
one-cycle ``fl_valid`` pulse with the same slot. Fills to one slice come back in the order of its walk
requests, after any number of cycles. ``fl_status`` is OK, PAGE_FAULT or ECC_ERROR, and ``fl_ppn``,
``fl_perm`` and ``fl_attr`` are the leaf entry's fields (0 unless OK).

``cfg_valid`` is a one-cycle pulse, and the top sends no other access to the slice until the slice answers
with a one-cycle ``cfg_done`` pulse. The slice registers ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` at its edge, so the earliest answer (a counter, the occupancy or an error) has ``cfg_done``
high in the second cycle after ``cfg_valid``. A counter read returns the count of the cycle after
``cfg_valid``, and a counter write clears the counter at the end of that cycle. An event counts at the edge
at which its translation leaves on ``tr_`` or its walk request transfers, and a clearing write keeps an
event of its own cycle. ``cfg_addr`` is the low 12 bits of the ring address (key entries at 0x000 to 0x03F,
invalidate at 0x100, counters at 0x101 to 0x105). Other addresses, which the top never sends, are answered
with ERROR at the earliest answer. ``cfg_status`` is 0 (OK) or 2 (ERROR),
and ``cfg_rdata`` is the read data (0 for a write).
