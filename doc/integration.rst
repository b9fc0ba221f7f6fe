Rowlock-ATU integration notes
=============================

Rowlock-ATU is a hard block, ``atu_top``, that translates the buffer addresses of one 36-port half of
the reduction engine. It takes a 96-bit request per cycle on each of four lanes from the west, sends each
lane's 80-bit translation to its reduction ALU on the east, carries a neighbor's 576-bit bus from north
to south in exactly two cycles, and sits on the register ring on its south edge. These notes give what
the chip needs to place it, time it, clock it and drive it. The signals, formats and registers are
specified in :doc:`interface`, and the internal design in :doc:`plan`.

Block outline and pins
----------------------

The outline is 234.74 by 352.08 um (1.5:1). The slices stand on a grid of 8.64 um, a whole multiple of
the row pair and of the M4 and M6 pitches, so that every slice pin lies on the top's tracks. The block routes signals on M1 to M7. M8 and M9
carry its power mesh, which expects a bump site for each rail on a 50 um pitch. The pins by edge are listed in :doc:`plan`, section Floorplan.
Requests enter on the west, translations leave on the east with ``core_clk`` at mid-height, the
neighbor's bus enters over the east part of the north edge and leaves straight below on the south edge,
and the ring, ring clock, resets, ``scan_en`` and scan chain 8 use the south edge. Scan chains 0 to 7
enter and leave on the north edge, west of the bus.

Lane i is slice ``u_slice<i>``, counted from the north, and uses ``rq_data[96i+95:96i]`` and
``tr_data[80i+79:80i]``.

Port timing
-----------

Every budget below counts from the mean clock arrival at the block's port registers, not from the
``core_clk`` pin. The block's insertion delay therefore does not come out of any budget. The chip must
instead deliver the clock to the flip-flops that talk to the block at the time the block's own port
registers see it, which is the insertion delay given in the next section. Inputs are driven by a
BUFx4_ASAP7_75t_R and outputs see 10 fF in every budget. The share inside the block is the period less
the share outside and the 30 ps setup uncertainty.

In the SDC the mean is a register's clock pin: ``at_mean_arrival`` (the sign-off tool's ``sdc.tcl``)
names the register nearest the mean at every corner loaded, as ``-reference_pin``. A session of one
corner therefore names another register than a session of several: on run W's top the slow corner's
pin (``u_walker.u_decode.data_q[1]``) and the fast corner's
(``u_neighbor_bus.gen_group[5].stage1_data_q[57]``) differed from the two-corner pin, which read hold
4.1 ps better at FF. The hand-off SDC by mode was written in a session of the slow corner alone; an
integrator who times ``atu_top`` at FF should source the committed SDC with that corner's parasitics
loaded, so that the pin is resolved there. The flow gives the top's port delays the fast corner's pin
and moves their ``-max`` values by the pins' difference at SS (``align_reference_pins``, 13ba536).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - inside the block
   * - ``rq_valid``, ``rq_data`` in
     - core_clk, 943 ps
     - 380 ps
     - 533 ps
   * - ``rq_ready`` out
     - core_clk
     - 380 ps
     - 533 ps
   * - ``tr_valid``, ``tr_data`` out
     - core_clk
     - 470 ps
     - 443 ps
   * - ``nb_in_valid``, ``nb_in_data`` in
     - core_clk
     - 425 ps
     - 488 ps
   * - ``nb_out_valid``, ``nb_out_data`` out
     - core_clk
     - 425 ps
     - 488 ps
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ring_clk, 5.0 ns
     - 2.0 ns
     - 2.97 ns
   * - every port in scan shift
     - both clocks, 10 ns
     - 4.0 ns (40%)
     - 5.97 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     -
     - synchronized inside

``rq_ready`` is registered and never depends on ``rq_valid`` in the same cycle, so the sender may use it
to launch the next request without a combinational path back into the block. ``tr_`` has no ready, and
the ALU must take a translation in every cycle in which ``tr_valid`` is high.

Clock insertion delay
---------------------

The insertion delay runs from the ``core_clk`` pin to every ``core_clk`` register of the top and the
four slices. The budget is 595 ps at SS as the tree gives it, with no OCV or aging derate. For balancing
the chip's own tree in its derated analysis, the same budget with the block's derates applied is 660 ps
late (x 1.11) and 530 ps early (x 0.89). Skew over every ``core_clk`` register is at most 100 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - measured
   * - insertion delay, SS, no derate
     - 595 ps
     - 281 to 403 ps (run T)
   * - insertion delay, SS, late derate 1.11
     - 660 ps
     - 448.7 ps at most (project's clock tree check, run AE; run AC 439.0 ps, run AA 447.8 ps)
   * - insertion delay, SS, early clock derate 0.89
     - 530 ps
     - not measured
   * - insertion delay, FF, no derate
     -
     - 187 to 351 ps (run T)
   * - skew, every ``core_clk`` register
     - 100 ps
     - 86.6 ps at SS and 66.0 ps at FF (run AE); run AC 94.0 ps, run AA 101.2 ps, run Y 99.4 ps at SS

The ranges come from run T (``make signoff NUM_THREADS=7 TOP_THREADS=12`` on a clean clone of 315dd82 from
an empty build folder, 2026-12-27, the top's final database of 13:28 UTC after four ECO rounds): the
flow's report of that database, which counts the slices' registers through the clock tree paths of
their timing views. The derated figure and the skew come from the project's clock tree check on run AE's
build (781bfb3, 2026-12-29), which times the top flat with the four slices: registers from 317.6 ps
to 404.3 ps at SS without derates, a skew of 86.6 ps at SS and 66.0 ps at FF (208.2 to 274.3 ps),
within the 100 ps limit by 13.4 ps. The top's tree
aims its registers at the midpoint of the slice view's shortest and longest clock tree paths, which
leaves some of the top's registers earliest; a chip that
balances against this block should take the flat range above. In run I the skew was 105.2 ps at SS, its latest register one of the slice's
walk-port registers behind ``u_pages.u_wk_gate``; with that gate moved to its registers (de6c15c) they
arrive with the rest, and the slice's port registers' mean arrival is 215.4 ps at SS and 145.7 ps at FF
(run T's slice sign-off; run Q 215.2 and 145.6 ps). The top's port registers' mean is 336.8 ps at SS
(run T's top sign-off, port skew 14.2 ps).

``ring_clk`` is asynchronous to ``core_clk``, and its ports have 2.0 ns of a 5.0 ns cycle outside the
block, so its insertion delay needs no balancing at the chip.

Power
-----

The block has one VDD and one VSS net. Its power pins are the M9 straps of its mesh, 2.0 um wide at
7.143 um per rail, so that a strap of each rail lies under every bump of a 50 um grid. The chip's bumps
land on them directly. Inside, M8 and M7 take the current down to the slices' M6 supply pins and the
column's M5 and M6 straps (:doc:`plan`, section Power grid).

The static IR limit of 3% per rail is shared between the levels, and the chip must keep its own drop
outside the block's pins.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured (run T, signoff's ir check)
   * - slice, M6 pins to every cell and SRAM
     - 0.8% (5.0 mV)
     - 0.43% on VDD, 0.45% on VSS
   * - top, bumps to the slices' pins and the column's cells
     - 2.2% (13.9 mV)
     - 1.75% on VDD, 1.58% on VSS

Both figures are estimates. The SRAM views are typical only, and the analysis takes their power from the
figures of the requirements (16 mW of SRAM power in each slice, 24 mW in the column). Power on the
sustained workload at TT is 53.7 mW a slice and 260.9 mW for the whole block (run T, signoff's power check; the same in run Q).

Register ring
-------------

The block is one node of the register ring. A flit that the node does not take leaves on ``ring_out``
one ring cycle after it arrived, and the node takes a request whose hops field is 0. A sender sets hops
to the number of nodes between it and the block. The node holds one access at a time and answers a second
access with BUSY, so software should wait for each response before it sends the next access to this
node. A response carries the request's tag and address, and software matches it by the tag.

The examples below write the fields in order from bit 63 (hops, kind, status, tag, address, data) and
then give the whole flit.

.. list-table:: Writing key entry 5 of slice 2
   :header-rows: 1

   * - flit
     - hops, kind, status, tag, address, data
     - 64 bits
   * - request
     - 0, write, 0, 0x11, 0x6005, 0x0D5E7123
     - ``0x0411_6005_0D5E_7123``
   * - response
     - 0, response, OK, 0x11, 0x6005, 0
     - ``0x0811_6005_0000_0000``

The key entry 0x0D5E7123 is valid, with tag 0xABC, permissions 7 (read, write and reduce) and handle
base 0x123, so it admits key tag 0xABC with handles 0x1230 to 0x123F. The response comes back only when
every request that slice 2 accepted before the write has left it.

.. list-table:: Reading the walk counter of slice 1, three nodes downstream
   :header-rows: 1

   * - flit
     - hops, kind, status, tag, address, data
     - 64 bits
   * - request
     - 2, read, 0, 0x2A, 0x5102, 0
     - ``0x202A_5102_0000_0000``
   * - response
     - 0, response, OK, 0x2A, 0x5102, 0x153
     - ``0x082A_5102_0000_0153``

An access sent while another is held gets BUSY in its own slot (for example
``0x0926_5100_0000_0000`` for tag 0x26), and one to an address outside the map, such as 0x3000, gets
ERROR (``0x0A30_3000_0000_0000`` for tag 0x30). A write that is answered BUSY has not taken effect and
may be sent again.

Changing a mapping
------------------

A translation is cached in each slice that used it, and the cached copy does not follow a table write.
To change a mapping, software writes the tables first and then invalidates every slice:

1. Write the directory entry, low half then high half. The entry takes effect with the high half.
2. Write the leaf entry as a full (64,57) codeword, low half then high half.
3. Write the invalidate register of slices 0, 1, 2 and 3, one at a time.

A request accepted by a slice after that slice's invalidation was answered uses the new mapping. Before
then a request may use either mapping.

As an example we map virtual page 0x1_2345_6789 (virtual addresses 0x1234_5678_9000 to
0x1234_5678_9FFF) to frame (PPN) 0x00ABCDE with read and write permission and attribute 1. The directory entry
is number 0xE2 (VPN bits [9:2]). It holds VPN bits [35:10] (0x48D159) and we point it at leaf row 5, so
the page's leaf entry is 4 x 5 + 1 = 21 (the VPN's bits [1:0] are 1). The leaf data is 0x1_6015_79BD and
its codeword is 0xEC00_0001_6015_79BD.

.. list-table::
   :header-rows: 1

   * - step
     - address
     - data
     - request flit
   * - directory 0xE2, low half
     - 0x01C4
     - 0x5000_0000
     - ``0x0421_01C4_5000_0000``
   * - directory 0xE2, high half
     - 0x01C5
     - 0x891A_2B20
     - ``0x0422_01C5_891A_2B20``
   * - leaf 21, low half
     - 0x102A
     - 0x6015_79BD
     - ``0x0423_102A_6015_79BD``
   * - leaf 21, high half
     - 0x102B
     - 0xEC00_0001
     - ``0x0424_102B_EC00_0001``
   * - invalidate slice 0
     - 0x4100
     - 0
     - ``0x0425_4100_0000_0000``
   * - invalidate slices 1 to 3
     - 0x5100, 0x6100, 0x7100
     - 0
     - as above, one at a time

After these steps a request in lane 2 with key index 5, key tag 0xABC, handle 0x1234, a reduce opcode
class and vaddr 0x1234_5678_9ABC leaves with status PERM_FAULT, because the page grants only read and
write. The same request with a write opcode class leaves with status OK, permissions 3, attributes 1 and
paddr 0x00_ABCD_EABC.

A leaf entry written with one flipped bit still translates, and the corrected-error counter (0x2000)
counts each walk that corrects it. With two flipped bits, a request to the page that walks leaves with
ECC_ERROR, and the uncorrectable-error counter (0x2001) counts the walk.

Resets
------

Both resets are active low and asynchronous at the pins. Each must be held low for at least 40 ns with
both clocks running. At power-up the chip should start both clocks, hold both resets for at least 40 ns
and release them in either order. The sequence is then:

1. ``rq_ready`` rises within 8 core cycles of the core reset's release at the block's synchronizer,
   which is 3 to 4 core cycles after the pin. A request launched in the first cycle with ``rq_ready``
   high is accepted.
2. Until the core side is out of reset and idle, the ring node answers RESET. Software can poll a
   counter register until it reads OK.
3. Software writes the key tables, the directory and the leaf table, and only then sends traffic. Until
   the key entries are written, every request leaves with KEY_FAULT.

A core reset alone, later on, loses every request in flight or parked in the block, and the request
sources must recover them. The neighbor bus and the ring keep running. SRAM contents survive the reset,
but the valid flip-flops of every key entry and directory entry are cleared, so software must write each
key entry and directory entry in use again. Leaf entries carry their own valid bit and need no rewrite.
A ring access that was in the block when the core reset started is answered RESET, and a write answered
RESET may or may not have taken effect, so software should read it back.

A ring reset alone clears the ring side of the node. Flits arriving during it are dropped, and an access
that the core side was performing completes without an answer. Software should treat a missing answer
as a timeout and read back the register before it repeats a write.

Scan
----

In scan shift ``scan_en`` is 1 and the tester drives both clocks at 100 MHz. Chains 0 to 7 are in
``core_clk`` and chain 8 in ``ring_clk``, and every port has 40% of the 10 ns period outside the block.
Because the scan flip-flops have only an inverted output, a chain may invert its data, and the flow
writes each chain's length and inversion for the pattern generator. Clock gates pass the clock while
``scan_en`` is 1. In functional mode ``scan_en`` must be held at 0.

Slice port budgets
------------------

The slice's SDC (``constraints/atu_slice_func.sdc``, the hand-off's ``atu_slice_func.sdc`` and
``atu_slice_shift.sdc``) counts its port delays from the mean clock arrival at the slice's registers,
as the top's does. Its inputs may change before that mean, by the early budgets below, and must settle
by the late ones:

.. list-table::
   :header-rows: 1

   * - inputs
     - early
     - late
   * - ``rst_n``
     - -30 ps
     - 270 ps
   * - ``wk_ready``
     - -30 ps
     - 250 ps
   * - ``scan_in``
     - -30 ps
     - 377 ps
   * - ``fl_``, ``cfg_``
     - -60 ps
     - 250 ps
   * - ``rq_``
     - -20 ps
     - 440 ps

The slice's own sign-off meets them: in run AE its worst hold at FF from ``rst_n`` is +10.1 ps, and
from the other groups +6.8 ps (``cfg_``) to +26.0 ps (``rq_valid``), with ``rq_data`` at +9.1 ps. The
project's check ``make own-input-budgets`` (``scripts/own/input_budgets.py``) reads, on the top's flat
netlist with the four slices and the top's hand-off SDC, the earliest change at each slice pin against
the mean early clock arrival of that slice's registers, at SS and FF in the functional mode, and fails
where a pin changes before its budget. On run AE's layout (inside its ``make signoff``) every group is within its budget, and the least margin is +23.7 ps at FF (``u_slice1/rq_data[4]`` changes 3.7 ps after the mean, against -20 ps) and +30.9 ps at SS; at FF ``scan_in`` changes 1.8 ps, ``rst_n`` 13.5 ps, ``wk_ready`` 16.6 ps and ``cfg_valid`` 31.8 ps after the mean. The shift mode is not judged
by that check (``scripts/own/input_budgets.py`` says why); the flat timing check times its hold.

Timing views and derates
------------------------

Each level is written as three Liberty models (``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``),
each in a session with one corner loaded. OpenROAD's ``write_timing_model`` leaves every
``set_timing_derate`` out of the model. We checked this on the slice's final layout of the evening trial
(2026-12-25, 19:50 UTC): a model written with a late derate of 2.0 and an early derate of 0.5 was the
same file as one written with none. So the models are nominal, and this also holds for the views of
the earlier runs. The grade is applied once, by the SDC of whoever times the block, which for the top
is its own SDC. An earlier note that the slice's arcs were derated twice at the top was wrong.

The top's SDC derates cell and net delays (``-cell_delay``, ``-net_delay``), not setup and hold
constraints, so the slice's input checks at the top carry no grade, and neither does the 10% on the
SRAMs inside the slice. The flat timing of the top with the four slices, which the project runs as
its own check, times every path of both levels with the grade and covers this. It found two such
paths in trial top5, and both were changed:

- A counter read from the ring was decoded inside the slice straight from the ``cfg_`` pins, and it
  missed setup flat by 64.1 ps while the top's own timing showed it met. The slice now registers its
  ``cfg_`` inputs at its edge (see *Rowlock-ATU interface*, register access).
- A scan link out of ``u_slice3`` met hold at the top and missed by 6.9 ps flat, because most of a
  slice's clock-to-output arc is its own clock tree, which takes the early clock derate of 0.89 in
  flat timing and the data derate of 0.95 through the view. The grade now gives the slices' arcs the
  early derate of 0.89 (``long_life.sdc``, hardened slices), which is at most the data part's 6% too
  pessimistic.
- Hold at the slices' inputs read 20.1 ps more slack through the fast view than flat in run T
  (``slice_rst_n_q[2]`` into ``u_slice2``), and 20.2 ps flat on ``rq_data[123]`` into ``u_slice1``,
  because a view's hold check holds the slice's own clock tree at nominal delay (up to 166.1 ps at FF,
  late-derated by 1.11 in flat timing). The slices' clock pins now take 41 ps of hold uncertainty, the
  clock's 10 ps, the grading's (1.11 - 0.95) x 166.1 ps = 26.6 ps and 4.4 ps for the rest of what
  flat timing reads worse than a view, and the clock's 30 ps of setup uncertainty, since a pin's
  uncertainty replaces the clock's for the checks under it (``long_life.sdc``; 35 ps in accb237, 41 ps
  in d2390a9). Trial topX (41 ps, run W's top placement) passed flat timing in both modes. A chip that
  times ``atu_top`` with the slices' nominal views keeps these lines; in a flat netlist they land on
  hierarchical pins and have no effect.
- Setup at the slices' inputs is read optimistically through the views in the same way, by about
  0.11 S + 0.22 c for a setup constraint S and the slice's clock tree c (the grading below): in run Y
  ``u_slice3/cfg_addr[6]`` read +52.5 ps through the view and -3.4 ps flat (two of the slice's own
  hold buffers sit at that input). No uncertainty covers that without failing paths that pass flat,
  since the error runs from 0 to 160 ps pin by pin. The top's own flow therefore times the slices at
  SS with a copy of the view whose setup constraints are graded as in the late view below, every
  other arc nominal (``graded_liberty.py --side setup``, from 9f61c4f); that bound read -13.7 ps on
  the same pin. The hand-off SDC, the top's views and sign-off keep the nominal view, and the flat
  check judges these paths. A chip that times ``atu_top`` through the slices' nominal views should
  do the same, or read the graded late view for setup.

The chip can time ``atu_top`` with these models and apply the grade from ``long_life.sdc`` to the
block's cells in its own SDC, or read the graded SS views below and apply no grade to the block.

Graded SS views
~~~~~~~~~~~~~~~

``make handoff`` writes two graded views of each level from its nominal SS model with
``scripts/handoff/graded_liberty.py``, which reads the three cell derates from ``long_life.sdc``
(late L = 1.11, early data Ed = 0.95, early clock Ec = 0.89):

- ``LEVEL_ss_late.lib``, the maximum library of the corner (``read_liberty -max``), for setup:
  clock-to-output delays times L, the maximum clock tree path times L, setup constraints S as
  L*S + (L - Ec)*c;
- ``LEVEL_ss_early.lib``, the minimum library (``read_liberty -min``), for hold: clock-to-output delays
  D as Ed*D - (Ed - Ec)*c, the minimum clock tree path times Ec, hold constraints H as
  Ed*H + (L - Ed)*c.

Both carry the same graded setup and hold constraints. A model arc does not name the register whose
clock it contains, so c is the level's largest clock tree path for the related clock (its
``max_clock_tree_path`` arc), which makes every formula above err on the pessimistic side: at the
slice of run I, c is 274.7 ps, and an input whose capturing registers sit at the mean insertion
(about 190 ps) gets about 14 ps too much hold and 19 ps too much setup. Left out: the registers' own
setup and hold times, which the grade does not derate (the setup side errs pessimistic, the hold side
optimistic by 5% of a hold time), the SRAMs' extra 10%, and any difference between the slowest and the
fastest path of one arc, since the nominal model has one table an arc. Transitions stay nominal. The
script stops on a model that it cannot read this way (another timing type, a clock without a
``max_clock_tree_path``), and ``make handoff-selftest`` (in ``make ci``) shows it refusing one.

Hand-off views
--------------

For ``atu_slice`` and ``atu_top`` the build produces GDS, LEF, the netlist, the nominal Liberty models
(see above), SPEF, SDC by mode, the grade script and the clock layer report.

``make handoff`` collects them for each level into ``build/handoff/LEVEL/`` (``make signoff`` does the
same once both levels have their views). It fails when a file is missing or empty, when the LEF has no
supply pins or obstructions, or when a Liberty model has no cell of the level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``LEVEL.gds``, ``LEVEL.v``, ``LEVEL.spef``
     - final layout, routed netlist, parasitics of the one extraction that every corner reads
     - ``make final-LEVEL``, copied by ``make views-LEVEL``
   * - ``LEVEL.lef``
     - abstract with signal and supply pins and obstructions
     - ``make views-LEVEL``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints by mode as the final session resolves them
     - ``make views-LEVEL``
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - nominal timing models, which the top is timed with
     - ``make views-LEVEL``
   * - ``LEVEL_ss_late.lib``, ``LEVEL_ss_early.lib``
     - graded SS views for setup and for hold (see Graded SS views)
     - ``make handoff-LEVEL`` (``scripts/handoff/graded_liberty.py``)
   * - ``grade/grade.tcl``, ``grade/long_life.sdc``
     - the grade script and its constraints
     - source
   * - ``LEVEL_clock_layers.rpt``
     - clock layer report, every trunk net's wire by layer
     - ``make handoff-LEVEL``
   * - ``MANIFEST.tsv``
     - size, SHA-256 and stage of every file, and the commit of the checkout
     - ``make handoff-LEVEL``

The clock layer report goes out with its verdict, and ``make own-checks`` is where a miss fails.
