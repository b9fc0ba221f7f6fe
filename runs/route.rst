Clock tree, routing and sign-off
================================

Slice, first pass
-----------------

The slice was taken from its placement of 05:19 UTC on 2026-12-25 through ``make cts-atu_slice
route-atu_slice final-atu_slice views-atu_slice`` on 6 threads, with the scripts of commit 3d42141. The
clock tree took 8 minutes, routing 47 (17 of them global routing and repair) and the final database and
views 4. Detailed routing went from 9,274 violations to none in seven passes.

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - setup WNS, TNS at SS (ps)
     - hold WNS at SS, FF (ps)
     - skew (ps)
     - clock pins over 50 ps
     - hold buffers
     - utilization
   * - clock tree (05:25)
     - -0.5, -0.6
     - +21.3, +3.7
     - 68.3
     - 261
     - 2,075
     - 56.2%
   * - global route (06:03)
     - -6.5, -99.9
     - +20.4, +3.2
     - 72.1
     - 297
     - 2,270
     - 56.6%
   * - detailed route, extracted (06:29)
     - -7.0, -42.7
     - +16.4, +2.3
     - 71.3
     - 229
     - 2,270
     - 56.6%

Insertion delay runs from 154 to 225 ps at SS without derates, well inside the 595 ps budget from the
top's pin. Two things drove the clock-tree script to its present form. The first draft hung up to 18
clock gates on one trunk net, whose driver then had 127 ps of slew, so each tree net now takes at most
three added pins. An earlier trial with the HB delay cells barred needed 2,771 hold buffers, and
with them freed the tree stage needs 2,075.

Sign-off of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/atu_slice.toml -j 4`` on this layout (started 06:39 UTC, output in a trial folder)
passed lock, placement, size, grid, design, lvs, equiv, crossings, routing, rtl, parasitics, corners,
exceptions, constrained, sdc, power, macros, bench, coverage, drc and gatesim, and failed these::

   FAIL  structure    4 of 6 items passed
         fail constant_output: ... cfg_status[0], wk_slot[3], wk_slot[4]
         fail unread_input: ... cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 161 pins over; worst cfg_status[0] 0.1403 ns (at most 0.08)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.006954 ns (at least 0), u_queue.pick_index_q[0]$_SDFF_PP1_/QN to
         u_queue.candidate_valid_q$_SDFF_PN0_/D; 21 of 9694 endpoints miss, by 0.04267 ns in all
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 94.776 ps (at most 50), u_queue.g_entry[26].pred_entry_q[1]$_DFF_P_/CLK;
         95 of 4600 pins over
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.2837 % (at most 0.8), 16 mV at u_queue.u_payload_low.u_rf (110.156, 9.336)
         fail drop/VSS: 2.4417 % (at most 0.8), 17.1 mV at u_queue.u_payload_high.u_rf (110.156, 69.84)

The structure items are port bits that the slice never drives or reads at its size, and the
configuration now lists them with their reasons. The drop is local to the two register files and the
key SRAM. Their supply pins are M4 stripes across the macro, and only the few M5 straps that cross a
6 um macro feed them, while no standard cell drops more than 4.8 mV (0.68%). The setup miss is the queue's
replay pick feeding the next candidate flag::

   u_queue.pick_index_q[0]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)       0.2080
   ...
   u_queue.candidate_valid_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)       1.0629   data arrival time
   slack (VIOLATED)                                                  -0.0070

The project's own checks on this layout: the scan shift passes all 8 chains, the four-state simulation
shows no control output unknown after reset, and the SLVT share is 11.3%. The utilization is 56.6%
against 53 plus or minus 3 points, because the tree and hold repair add 3.3 points to the 53.3% of
placement. The clock layer check finds 74.1 um of trunk wire on M4 in 21 segments over 1 um, the longest
10.8 um on ``u_pages.g_slot[5].result_clk``.

.. figure:: atu_slice_layout.png

   The slice after routing and fill, from run B (13:15 UTC).

.. figure:: atu_slice_clock.png

   Its clock nets: leaf wiring in red, M5 in green and M6 in blue.

Top, first pass
---------------

The top was taken from its placement of 06:16 UTC through ``make cts-atu_top route-atu_top final-atu_top
views-atu_top`` on 6 threads, reading the routed slice through the views of 06:50 UTC. The clock tree
took 1.5 minutes, routing 40 (6 of them global) and the final database and views 3.5. The slice's own
stages were held back with ``make -o`` on its stamps, because the clock-tree script had changed under
them. The figures below count the slices' registers through the tree paths of their views.

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - setup WNS, TNS at SS (ps)
     - hold WNS at SS, FF (ps)
     - core_clk latency at SS (ps)
     - skew with the slices (ps)
     - clock pins over 50 ps
     - DRC
   * - clock tree (07:07)
     - +12.9, 0
     - +28.1, +2.8
     - 266 to 421
     - 154
     - 0
     - \-
   * - global route (07:15)
     - -1.9, -1.9
     - +31.3, +0.4
     - 271 to 424
     - 153
     - 8
     - \-
   * - detailed route, extracted (07:49)
     - -7.0, -11.9
     - +29.9, +3.4
     - 255 to 404
     - 148
     - 11
     - 2

ring_clk has 172 registers with 25 ps of skew. The top has 28,500 standard cells (3,417 um2) including
1,643 hold buffers, at 67.5% utilization and 19.0% SLVT. Global routing had no overflow and detailed
routing went from 4,587 violations to 2, both M6 shorts where a clock net meets a slice's ``core_clk``
pin (``clknet_block_2`` at ``u_slice3``, ``clknet_block_5`` at ``u_slice1``).

Three faults of the first clock-tree script showed up only at the top and are fixed. Clock gates were
clustered by depth and distance alone, which hung the ring's response gate on a core_clk buffer and
left 57 ring flops on core_clk. SRAM clock pins were found by the net's type, which is SIGNAL at the
top, so no SRAM joined the register tree. And the balancing target mixed both clocks. The top's
registers now aim at the slices' register latency (318 ps at SS), and the branch to the four slices is
rebuilt as a binary tree. The skew that remains comes from a few top registers on long leaf nets and
from the 40 ps lead that the SRAMs are given. The worst setup path shows its cost, since hold repair
put two HB4 delay cells on a neighbor-bus input whose capture flop is clocked late::

   Startpoint: nb_in_data[348] (input port clocked by core_clk)
   Endpoint: u_neighbor_bus.gen_group[5].stage1_data_q[28]$_DFF_P_
     425.00  771.54 v input external delay
    139.26  916.36 v hold39443/Y (HB4xp67_ASAP7_75t_R)
    129.81 1166.24 v hold37865/Y (HB4xp67_ASAP7_75t_R)
                   1166.70   data arrival time
                     -7.0    slack (VIOLATED)

An ECO stage (``flow/pnr/eco.tcl``, ``make eco-atu_top``) repaired 253 slews and 21 hold misses on the
routed top in its one trial, but rerouted 1,186 nets and left 3,086 violations after the first pass of
detailed routing, so it was stopped and the GDS is built from the routed database without it.

.. figure:: atu_top_layout.png

   The top after routing and fill, from run B (15:12 UTC).

.. figure:: atu_top_clock.png

   Its clock nets.

Slice, second pass
------------------

A second pass of the slice was built apart from the main build, on commit 718a401 of a side branch, with
three changes aimed at the first pass's misses. The SRAMs get M5 straps of their own at 1.08 um and the
core M5 pitch is halved, because a 6 um register file had one strap of each supply over it. Clock gates
that drive more than 8 flops, or flops spread over more than 25 um, are cloned into location groups, and
the leaf buffers are BUFx10. A constant output is driven by a BUFx4 from its tie cell. Its sign-off
(08:50 UTC, drc not finished when it was read) compares with the first pass as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup WNS at SS
     - -7.0 ps (21 endpoints)
     - -12.9 ps (12 endpoints)
   * - hold WNS at FF
     - +3.1 ps
     - +3.7 ps (flow)
   * - clock slew
     - 95 register pins over 50 ps at TT
     - clocks check passes
   * - data slew misses at SS
     - 161
     - 129
   * - IR drop, VDD and VSS
     - 2.28%, 2.44%
     - 0.42%, 0.45%
   * - utilization
     - 56.6%
     - 56.0%
   * - hold buffers
     - 2,270
     - 1,872
   * - clock trunk wire on M4
     - 74.1 um
     - 224.7 um

Only the grid has landed on the main line, since the top was built against the first pass and the clock
changes conflict with the top's own changes to the clock-tree script. A re-route of the trunk nets held
to M5 and M6 did not bind, and the global router still gave them M4 guides, which is why M4 wire rose.
The post-route ECO stage of that branch was not run.

Slice, rebuilt from the frozen RTL
----------------------------------

A clean clone of cd7b185 (the frozen RTL, the SRAM straps and the clock-tree script as the top left it)
rebuilt the slice with ``make views-atu_slice`` on 8 threads, from synthesis to views in 52 minutes
(09:18 to 10:10 UTC). Synthesis gave 26,797 cells. Its full sign-off (10:19 UTC) passed 23 checks,
equiv, rtl, gatesim, mutants and ir among them, with the static drop inside the 0.8% limit. It left
setup, clocks and electrical open and failed record, since its wire length moved::

   OPEN  slack   fail setup/func/SS: -0.017927 ns (at least 0), u_pages.filled_q[3]$_SDFFE_PN0P_/QN to
                 u_queue.valid_q[18]$_SDFFE_PN0P_/D; 27 of 9694 endpoints miss, by 0.2114 ns in all
   OPEN  clocks  fail slew/func/TT: 83.933 ps (at most 50); 143 of 4600 pins over
   OPEN  electrical  fail slew/func/SS: 138 pins over; worst cfg_status[0] 0.1648 ns (at most 0.08)
   FAIL  record  fail wire_length_um: 2.3088e+05, recorded as 2.2626e+05 (within 4.53e+03)

Setup is 11 ps worse than the first pass with the same scripts apart from the grid, so the denser M5
straps cost routing resources on the S3 paths. The second pass's cloned clock gates and the ECO stage
are the next changes to bring in. The top has not been rebuilt on this slice.

Sign-off from clean checkouts
-----------------------------

Two runs of ``make signoff`` started from empty build folders on 2026-12-25.

Run A is a clean clone of c1fef00, the design as the first pass left it, run as ``make signoff
NUM_THREADS=6`` on six cores from 10:52 to 14:05 UTC. It built both levels from synthesis to GDS and
views, ran ``signoff run`` in full on each and then the own checks and their bad cases. The slice
ended OPEN, with slack, clocks, electrical and record open. The top ended FAIL, because its drc check
met a rule that the first pass's windows had not drawn::

   FAIL  drc      rule/M4.W.3: 2130 of 'M4 vertical width may not be an even integer multiple of its
                  minimum width' at (66.84, 8.14) in atu_top ...; stock blocks have none
   OPEN  equiv    macros: 8 of 1413 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0] ...
   OPEN  routing  rules/Short/M6: 2, clknet_block_2 and inst:u_slice3, clknet_block_5 and inst:u_slice1
   OPEN  ir       drop/VDD: 14.276 % (at most 2.2), 99.9 mV at u_slice0 (81.216, 316.257)
   OPEN  slack    setup/func/SS: -0.001571 ns, u_ring_core.address_q[9] to u_slice0/cfg_addr[9]

The M4.W.3 markers sit inside the slices, on the M4 enclosures of the M4-M5 vias that join the SRAMs'
supply pins to the M5 straps over them. Each is 0.096 um tall, as tall as the SRAM pin stripe it lands
on. The check draws 36 of the die's windows at random, and the slices' dense SRAM straps (1.08 um) put
these vias in most of them. The slice's own drc passed on its windows in every run so far. The target
failed at the end on the top's drc and the own checks: flat timing -78.0 ps at SS, clock slew 91.8 ps
at SS, skew 150.5 ps, the slice's utilization 56.5% and the clock layers of both levels.

Run B is a clean clone of 25913ce, which brought in the cloned clock gates, the sizing ECO's forerunner,
the slices first in the top's scan chains and the wider top mesh. It ran as ``make signoff
NUM_THREADS=4`` on nine cores from 12:05 UTC, and was stopped twice and continued in the same build:

- After the slice's route (13:10), because the first ECO stage had taken the slice's setup from -10.1 to
  -53.1 ps in a trial. The checkout was brought to 5c478dc, which leaves the ECO out of the default
  flow, and the target went on from 5_route.odb.
- After the top's clock tree (13:20), because the top had placed at -337.7 ps. The 0.576 um snap of the
  slices' origins had changed the rows and taps around two slices, and global placement then spread the
  walker's registers over the column. The checkout was brought to 0e29fd3, which drops the snap, and the
  top was built again from its floorplan with ``make views-atu_top``, then signed off and checked.

Neither later commit changes a file that the slice's stages read, so their content stamps held and the
slice was not built again. The slice's route matched the trial of the same commit at 4 threads to the
picosecond (-10.1 ps, 70 slew misses, 56.2%).

.. list-table::
   :header-rows: 1

   * - slice figure
     - first pass (07:45)
     - run A, c1fef00
     - run B, 5c478dc
   * - setup WNS at SS, endpoints
     - -7.0 ps, 21
     - -17.9 ps, 27
     - -10.1 ps, 22
   * - hold WNS at FF
     - +3.1 ps
     - +2.2 ps
     - +5.8 ps
   * - clock pins over 50 ps at TT (clocks check)
     - 95
     - 143
     - 18
   * - data pins over 80 ps at SS (electrical check)
     - 161
     - 138
     - 50
   * - register skew at SS, flow report
     - 71.3 ps
     - 78.5 ps
     - 68.2 ps
   * - IR drop, VDD
     - 2.28%
     - 0.42%
     - 0.42%
   * - utilization, routed
     - 56.6%
     - 56.5%
     - 56.2%
   * - hold buffers
     - 2,270
     - 2,191
     - 1,919
   * - sign-off verdict
     - FAIL
     - OPEN
     - OPEN

The slice of run B was signed off at 13:17 UTC (OPEN: slack, clocks, electrical, record), again with
``--record``, which wrote its figures to ``runs/signoff.csv``, and once more at 14:27 UTC after the
record row had left the pending list. That last run is the one the top's levels check reads::

   SIGNOFF OPEN atu_slice (not signed off): 25 passed; open: slack, clocks, electrical

Post-route ECO
~~~~~~~~~~~~~~

The ECO stage (``make eco-LEVEL``, in the final database's chain when ``ECO_LEVELS`` names the level)
first used the resizer's repairs. Without estimated parasitics the resizer falls back to wire-load
models (EST-0027), and on the slice it inserted 576 buffers for 70 slew misses, rerouted 814 nets and
left setup at -53.1 ps. The present stage only sizes cells: each driver of a data pin over the slew
limit goes one drive up in its own family and threshold voltage, and ``repair_timing -setup`` runs with
buffering, cloning, pin swaps and buffer removal turned off. Unchanged cells are locked through
legalization. On the slice's route of 5c478dc it sized 10 drivers for slew and 17 cells for setup (15
threshold swaps)::

   Extracted: setup WNS -10.1 ps, hold WNS 5.8 ps, 70 slew misses before the ECO.
   After sizing: setup WNS 0.2 ps, hold WNS 5.8 ps, 63 slew misses.
   5_2_eco: setup WNS +1.4 ps at SS, hold +6.1 ps at FF, 0 routing violations

The 63 slew misses left are on clock nets, which the stage leaves alone. The stage is not yet in the
default flow, because the top is built on the slice's views and must be rebuilt on the repaired slice.

Top of run B
~~~~~~~~~~~~

The top was placed again from its floorplan at 0e29fd3 (13:55 UTC, +32.4 ps at SS, 0.0 ps TNS, +15.4 ps
after a trial global route), and built on the slice's views of 13:17 UTC.

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - setup WNS, TNS at SS (ps)
     - hold WNS at FF (ps)
     - skew with the slices' registers, SS (ps)
     - slew misses
     - hold buffers
     - utilization
   * - clock tree (13:57)
     - +3.3, 0.0
     - +7.0
     - 141.3
     - 98
     - 1,581
     - 67.5%
   * - global route
     - -9.1, -25.3
     - +8.0
     - 141.9
     - 72
     - 1,707
     - 67.5%
   * - detailed route, extracted (15:10)
     - -8.0, -31.8
     - +2.9
     - 139.5
     - 231
     - 1,707
     - 67.5%

Insertion delay runs from 164 to 388 ps at SS without derates. Detailed routing ended with the two M6
shorts at the core_clk pins of u_slice1 and u_slice3 after 64 passes.

Its sign-off (started 15:15 UTC) showed that the new scan order fixed equiv and rtl: the slices' scan inputs now
match the netlist, and the two undecided registers rest on random simulation, which the check accepts
with a note. It also showed a fault of the stitch::

   FAIL  structure  drivers: 8 nets with drivers that can fight not listed under [[allow]]:
                    scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   FAIL  gatesim    final/test=workload: BENCH FAIL, ERROR 4072 neighbor bus: nb_out_data differs from
                    nb_in_data two cycles before in bits ... (all 12 runs)

When the ports moved to the chains' last flops, u_slice3's scan_out pins kept nets named scan_out[k].
The Verilog writer gives a net its name, so each port was driven by u_slice3 as well as by its own
output buffer. The X of that conflict reached the SI pins of the first top flops in each chain, the
nb_out_data registers, and the gate models passed it on with scan_en at 0. The project's scan shift
check measured 2,300 of about 2,560 flops in each chain for the same reason. The stitch now renames such
a net (fd4ed62). The same rename, applied by a one-off script to run B's routed database, gave::

   PASS  structure    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS scan_shift atu_top (9 of 9 chains)

The top has not been rebuilt with the fix, so run B's top stays on record with these failures. The
workload of the power and ir checks runs on the final netlist too, so neither measured anything, and
the record check missed power_mw. equiv and rtl failed only because the pending list still held their
old rows. The run ended::

   SIGNOFF FAIL atu_top (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, power, ir,
   record; open: routing, drc, slack, clocks, electrical, levels

drc met M4.W.3 again (2,289 markers), now under the tool row. ``signoff run --only power,ir`` on the
renamed database (16:27 UTC) measured the widened mesh for the first time::

   PASS  power   power_mw=45.956
   FAIL  ir      drop/VDD: 1.4374 % (at most 2.2), 10.1 mV at clkbuf_sram_u_walker_gen_leaf_bank1_u_leaf_u_ram
                 drop/VSS: 1.572 % (at most 2.2), 11 mV at clkbuf_sram_u_walker_gen_leaf_bank1_u_leaf_u_ram
                 pending/drop/*: nothing fails under the pending row atu_top:ir:drop/*: remove the row

``scripts/own/drc_markers_on_sram_pins.py`` tests the tool row's cause on run B's markers. It takes the
SRAM supply pins from the kit's LEFs, places them by the slice's DEF, keeps the slice's supply vias whose
M4 enclosure overlaps one of them, and places those in the top by each slice's origin and orientation.
Every M4.W.3 marker lies on the edge of such an enclosure, 0.216 by 0.096 um of
``via4_5_216_96_2_1_250_58``::

   atu_slice: 7 SRAMs, 284 M4 supply pin shapes, 3952 supply vias on them (0 on a pin of the other net), 24964 other supply vias with M4
   M4.W.3: 2289 markers, 2289 on an SRAM supply pin via, 0 off, 1172 vias marked

As a control, none of the 3,656 M4.S.5 and 642 M5.S.5 markers lies on one of those vias. Only 1,172 of
the top's 15,808 SRAM pin vias carry a marker, and why the others carry none was not looked into. The
top's configuration names the slices' three SRAMs (fakeram7_64x28, fakeram7_128x64 and
fakeregfile_32x46) as ``[[macro]]`` entries with their simulation models and no LEF, as signoff's help
on levels asks for a memory inside a hardened block.

Both rails are now inside the top's 2.2%, against 14.3% and 12.4% in run A, and the row has gone. The
project's checks on run B: the slice's scan shift (8 of 8) and the four-state simulation pass; the top's
scan shift fails on the stitch fault; the clock tree check gives 103.0 ps of slew at SS on the slices'
registers, 110.9 ps of skew (150.5 ps in run A) and 387.9 ps of insertion (430.6 ps with the late
derate); flat timing gives -60.8 ps at SS with the 16 drivers of the faulty nets partly unannotated; the
slice's utilization is 56.2% and the clock layers hold 205.3 um (slice) and 293.9 um (top) of trunk wire
below their layers. Setup was -6.2 ps on 10 endpoints at SS,
231 data pins were over 80 ps at SS, and u_neighbor_bus.stage1_valid_q was 68.4 ps off the port
registers' mean.

A sizing ECO trial on run B's routed top (``eco.tcl`` as committed, 3 threads) sized 43 drivers for slew
and took setup from -8.0 to +15.4 ps before its detailed route. 91 of the 168 slew misses left have
drivers at their largest size. Its detailed route stopped after two passes, with 65 violations left, on
``DRT-1231 Pin nb_out_data[147]$_DFF_P_/SE does not have access point``. A resized cell legalized
next to that flop is the likely cause, but it was not examined.

Closure trials of the evening
-----------------------------

These runs tried the fixes for the closure list one level at a time, in separate build folders, each
from the placement or clock tree of an earlier build with ``make -o`` on the stages below. None of them
is a clean-checkout run. A clean-checkout ``make signoff`` of e4dea6f (run C, 5 threads) was started
at 20:16 UTC and had not finished when these records were written.

Scan chains reordered by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run B's slice 1,478 of the 1,919 hold buffers ended on a scan input, and every one of them sat on a
link between two flops of different clock leaf nets (1,418 links with buffers against none on links
inside one leaf). The clock tree stage now reorders each chain after the tree is built
(``flow/pnr/scan_reorder.tcl``): the flops of one leaf follow each other, nearest first, and the chain
moves on to the nearest leaf. The chain keeps its flops, its first net and its last flop.

.. list-table::
   :header-rows: 1

   * - slice
     - links between leaves
     - hold buffers at the tree stage
     - hold buffers routed
     - utilization routed
   * - run B
     - 2,886
     - 1,724
     - 1,919
     - 56.2%
   * - trial s2 (905d4ae)
     - 520
     - 634
     - 765
     - 55.3%

The first version of the reorder moved the last flop too and rewired the buffer behind the old last
flop to the new one. On the slice that buffer also drove functional loads, and signoff's equiv, rtl and
gatesim failed on trial s2::

   fail registers: 3 of 4600 registers' next states differ from the synthesised netlist:
   u_queue.candidate_index_q[3], u_queue.candidate_index_q[4], u_queue.candidate_valid_q

``signoff run --only equiv`` on each stage's database placed the fault at the tree stage, the same
check on the clock tree script without the reorder passed, and the reorder alone on the placed slice
reproduced it. The reorder now keeps the chain's output path as stitched (5085658), and the same check
on the placed slice with it passed 6 of 6. The scan edits also remove only buffers and tie cells that
are left driving nothing (e4dea6f).

Slice trial s2
~~~~~~~~~~~~~~

Trial s2 took the slice from its placement at 905d4ae through the split clock tree script, the reorder
above, routing, the sizing ECO and the views, on 4 threads. Sign-off (``signoff run``, 19:47 to
20:03 UTC) failed on equiv, rtl and gatesim from the reorder fault, and on the pending rows for slack
and clock slew, which it had outgrown. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - trial s2
   * - setup at SS after route, after the ECO (ps)
     - -10.1, not run
     - -5.0, +0.3 (sign-off +0.27)
   * - hold at FF (ps)
     - +5.8
     - +5.5
   * - data slew over 80 ps at SS (pins)
     - 50
     - 5 (``cfg_status[0]`` 103.2 ps, the others up to 82.0 ps)
   * - register clock pins over 50 ps at TT
     - 18
     - 0 (clocks passed)
   * - tree pins over 50 ps at SS, worst (flow report)
     - 52 at the tree stage
     - 3, 56.4 ps
   * - skew inside the slice (ps)
     - 68.2
     - 59.9
   * - IR drop (% of VDD)
     - 0.42, 0.45
     - 0.45
   * - clock trunk below M5 (own check, um)
     - 205.3
     - 165.9
   * - utilization routed (own check)
     - 56.2%
     - 55.3% (pass)

The ECO sized 21 drivers for slew and took setup from -5.0 to +0.1 ps. The ``cfg_status[0]`` buffer,
which a tie cell feeds, stood 55 um from its pin, and it is now placed beside the pin (e4dea6f). The
clock trunk wire below M5 is on M4 (229 um in all), on nets whose global route lies on M5 and M6,
so the detailed router leaves the guides there. That is not fixed.

The trial's first ECO stopped at the end of its detailed route (ODB-0269), because the route command
went to ``tee`` in braces and the marker file's path kept ``$build_dir`` unsubstituted. It is passed
as a list now (1e745ac). An earlier slice trial lost its routed database: a flow script in the same
checkout was edited while the route ran, openroad read the shifted text at the end of the script and
stopped on a closed channel, and make deleted the target. Runs now have checkouts of their own.

Run C, slice
~~~~~~~~~~~~

Run C is ``make signoff NUM_THREADS=5`` on a clean clone of e4dea6f, started at 20:16 UTC with an empty
build folder. Its slice went from synthesis to views in 60 minutes, and the top was placed beside it.
The slice's route came out at -9.9 ps, and the ECO sized 14 drivers for slew and took setup to 0.0 ps
before its reroute. The slice's sign-off (from 21:16 UTC) passed placement, size, structure, grid,
design, lvs, equiv, crossings, parasitics, corners, exceptions, constrained, rtl, sdc, macros, power,
bench, coverage, routing, ir, gatesim (24 of 24) and drc. The fault of the first reorder is gone. It
left these open or failed::

   OPEN  electrical   slew/func/SS: 10 pins over; worst place8492/A 0.1078 ns (at most 0.08),
                      _41282_/Y 0.09745 ns
   OPEN  slack        setup/func/SS: -0.000568 ns, u_pages.filled_q[3]$_SDFFE_PN0P_/QN to
                      u_queue.tail_q[6]$_SDFFE_PN0P_/D; 1 of 9764 endpoints miss
   FAIL  clocks       pending/slew/*: nothing fails under the pending row atu_slice:clocks:slew/*:
                      remove the row

The sign-off ended ``SIGNOFF FAIL atu_slice (not signed off): 24 passed; failed: clocks, record; open:
slack, electrical``. The clocks failure is the pending row that run C's checkout still carried, and
the row is gone at 2d4351e. record failed on the cell area, 4,542.9 um2 against 4,646.5 recorded from
run B, because the reorder removed over a thousand hold buffers.
The ECO now sizes setup to a margin of 5 ps, so that its reroute keeps the slack (5a1edd2). The flow's
report gives 761 hold buffers, 55.3% utilization, 60.8 ps of skew inside the slice and 3 tree pins over
50 ps at SS (56.4 ps). Run C's own checks of the slice passed the scan shift through all 8 reordered
chains, the four-state simulation (no control output unknown after reset) and the floorplan targets
(55.3%, 12.3% SLVT), and missed the clock layers with 181.4 um of trunk wire below M5.

Run C's top was placed on the walker split over two boxes, as e4dea6f has it, and its global route
stopped at the floor as in the trial above::

   [ERROR FLW-0141] Global route misses by too much for detailed routing (setup -44.4 ps, hold 7.9 ps).

So run C has no routed top, and its top sign-off ran on missing files.

Timing views
~~~~~~~~~~~~

``write_timing_model`` leaves every ``set_timing_derate`` out. On trial s2's final slice, a model
written with a late derate of 2.0 and an early one of 0.5 equalled one written with none (19:50 UTC).
The slice's views were therefore never graded, in this run or earlier ones, and the top's SDC grades
the slices once. The integration notes say which view is for what.

Top trials
~~~~~~~~~~

The top's floorplan now puts the slices on an 8.64 um grid (pitch 86.4 um, die 234.74 by 352.08 um,
82,646 um2), which puts every slice pin on the top's M4 and M6 tracks, and gives the walker a region of
two boxes. Placement gave +79.2 ps at SS (run B +32.4 ps) and +62.4 ps after a trial global route, and
two small floorplan moves gave +17.4 and +21.4 ps. The trees and routes below were built on that
placement with run B's slice views, whose outline and pins equal trial s2's.

.. list-table::
   :header-rows: 1

   * - trial
     - hold repair
     - tree stage, SS setup (ps), hold buffers, slew misses
     - global route
   * - BUF only
     - buffers only, tree and route stages
     - -31.0 (a scan_out path), 3,853, 0
     - had not finished after 45 minutes, stopped
   * - at route
     - buffers only, route stage only
     - +18.3, 0, 0 (hold -77.4 at SS)
     - its incremental route after the hold repair had not finished after 25 minutes, stopped
   * - HB (d3ece71)
     - HB delay cells, both stages, as in run B
     - +13.0, 1,354, 112
     - -101.7 ps before repair and -92.3 ps after, so the stage stopped at its -20 ps floor

The -92.3 ps path runs from ``u_walker.w3_bank_q`` to ``u_walker.w4_codeword_q[56]``, with 121.6 ps on
one wire, between the walker region's two boxes. The tree gave 133.9 ps of skew with the slices' registers
at SS (run B 139.5 ps). The clean run C uses the HB setting and this placement, so its top will meet the
same path.

The walker's region is the pocket between the leaf SRAMs alone again (e798d76). Trial top5 placed it at
+16.2 ps (+2.2 ps after a trial global route), and its global route came out met::

   atu_top 4_cts: setup +12.1 ps at SS, hold +7.5 ps at FF, 1,388 hold buffers, 126 slew misses
   Global route: setup WNS -15.8 ps, hold WNS 7.0 ps before repair.
   atu_top 5_1_grt: setup +12.3 ps at SS, hold +8.0 ps at FF, 35 slew misses, 0 overflow,
     core_clk skew with the blocks' registers 105.9 ps at SS and 130.5 ps at FF

Run B's global route had -9.1 ps. After the repairs at global routing, 17 clock tree pins read over
50 ps at SS (worst 88.9 ps), where the tree stage had none.

Trial top5's detailed route (21:29 UTC) ended with no violation, so the two M6 shorts of run B at the
slices' ``core_clk`` pins are gone with the 8.64 um grid::

   atu_top 5_route: setup -3.9 ps at SS (1 endpoint), hold -0.7 ps at FF (1 endpoint),
     85 slew misses, 19 clock tree pins over 50 ps at SS (worst 84.3 ps),
     core_clk skew with the blocks' registers 101.4 ps at SS and 136.6 ps at FF,
     1,399 hold buffers, 70.9% utilization, routing violations 0

A final database was written from this route, without the ECO, in a folder of its own with run C's
slice views (whose LEF equals trial s2's), and ``signoff run --only`` read it at 21:55 UTC. It passed
placement, grid, parasitics, corners, macros, exceptions, constrained and sdc. structure, routing,
power and the port skew items passed too, and failed only on pending rows that they had outgrown: the
scan_out fault of run B, the M6 shorts and the port skew of ``stage1_valid_q`` are gone. What was left::

   FAIL  slack    setup/func/SS: -0.00389 ns, u_ring_core.address_q[2]$_DFF_P_/QN to
                  u_walker.gen_leaf_bank[0].u_leaf.u_ram/wd_in[200]; 1 of 5929 endpoints miss
                  hold/func/FF: -0.000656 ns, u_walker.u_arbiter.gen_buffer[2].vpn_q[24]$_DFF_P_/QN to
                  u_walker.w0_vpn_q[20]$_DFF_P_/SI; 1 of 5874 endpoints miss
   FAIL  clocks   slew/func/TT: 70.879 ps (at most 50), u_walker.directory_valid_q[55]$_SDFFE_PN0P_/CLK;
                  15 of 2259 pins over
   OPEN  electrical  slew/func/SS: 70 pins over; worst wire26957/A 0.1585 ns

A second ``--only power,ir`` on the same database passed both: 46.0 mW, and 1.56% (10.9 mV) of IR drop
against 2.2% on the smaller die. The project's own checks on it passed the scan shift through all 9 of
the top's chains (slices first, then the reordered top flops) and all 8 of the slice's, and the
four-state simulation.

The ECO of the same route sized 55 drivers for slew and took setup to +15.2 ps before its reroute,
and its detailed route ended with no violation. Its final database (22:04 UTC, with run C's slice views)
read +11.7 ps at SS and -1.2 ps at FF in the flow's report, and ``signoff run --only`` at 22:14 UTC
gave::

   PASS  structure    6 of 6 items passed
   FAIL  slack        pending/setup/func/SS: nothing fails under the pending row: remove the row
                      hold/func/FF: -0.001198 ns, u_walker.u_arbiter.gen_buffer[2].vpn_q[24]$_DFF_P_/QN to
                      u_walker.w0_vpn_q[20]$_DFF_P_/SI; 1 of 5874 endpoints miss
   OPEN  electrical   slew/func/SS: 35 pins over; worst wire22587/A 0.1083 ns

routing passed again after the ECO's reroute, and clocks stayed open on 15 register clock pins over
50 ps at TT (71.1 ps). So setup is met at the top, and the hold miss is one scan link, which the ECO does
not repair.

The project's own checks on the route before the ECO, with run C's slice, gave:

.. list-table::
   :header-rows: 1

   * - check
     - run B
     - trial top5
   * - flat setup, func at SS (ps)
     - -60.8
     - -64.1
   * - flat hold, func at FF (ps)
     - not read
     - -6.9
   * - skew over all core registers at SS (ps)
     - 110.9
     - 60.4 (limit 100)
   * - clock slew at SS (ps)
     - 103.0
     - 84.3 (limit 50)
   * - insertion at SS, without and with the late derate (ps)
     - 387.9, 430.6
     - 365.6, 405.8 (limit 595)
   * - top floorplan (outline ratio, widest channel)
     - 1.50, 10.8 um
     - 1.4999, 6.48 um (pass)

The flat setup miss is still on the top-to-slice cfg paths, and the top's tree has not yet been built
against the slices' internal insertion, which is the next step for it.

The top's ECO was tried again on run B's routed top. After DRT-1231 the retry found the pin, took
its nets' wires off and started a second detailed route, which was stopped by hand 14 minutes later to
fix the tee fault above. The retry's route has not been seen to finish.

Closing changes of the night
----------------------------

The trials below ran from 22:45 UTC on 2026-12-25, each in a folder of its own, on trial top5's routed
top (with run C's slice views) and on the slice as the new RTL places it. Their results set the content
of run F.

Flat timing: the cfg reads and the graded views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All of trial top5's flat setup misses (121 endpoints at SS) end at a slice's ``cfg_rdata`` register and
start at ``u_ring_core.address_q``::

   u_ring_core.address_q[9]/CLK   360.8 ps   top register, 6 delay buffers after the port
   u_slice0/input13984/Y          716.5 ps   after 5 repeaters over the column
   u_slice0/cfg_rdata[14]/D      1244.7 ps   after the slice's address decode and read select
   capture u_slice0/cfg_rdata[14]/CLK at 1225.8 - 943 = 282.8 ps, slack -64.1 ps

The top's tree is balanced to the slices' registers (the top's registers arrive at 360.8 ps late and the
slice's at 282.8 ps early, the grade's 0.22 spread on clock paths that share 34 ps). The top's own timing
read this path as met, because the slice's view carries the decode inside its setup arc without the
grade: 0.11 of about 530 ps of decode and 0.11 of the slice's 130 ps of internal insertion, about 73 ps
in all, against the 75 ps that flat timing finds. A factor on the views' check arcs
(``set_timing_derate -cell_check``) would not serve, because a check whose value is negative would come
out smaller. So the slice registers its ``cfg_`` inputs at its edge (9fdea26, 42 flops a slice, one
cycle more for each access). The benches pass at both levels with it (``signoff --only
lock,design,bench`` at 22:52 UTC), since the bench waits for ``cfg_done`` and keeps a counter unknown
while a clear is on its way.

The flat hold miss, -6.9 ps at FF from ``u_slice3/.../count_q[23]`` to the top's first scan flop, is the
same effect on a clock-to-output arc: through the view it took the data derate of 0.95, where flat
timing gives the slice's clock tree 0.89. The grade now gives the slices' arcs the early derate of 0.89.

The routed ECO's hold step
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO sized for setup and slew only, and trial top5 kept one scan link at -1.2 ps at FF. It now
repairs hold by delay cells to a 4 ps margin after the sizing (129d9cb). The slice's routed worst hold in
run C was +5.2 ps, so it adds nothing there. On trial top5's route (ecoH, 4 threads, 22:50 UTC)::

   FLW-0154 After sizing: setup WNS 15.2 ps, hold WNS -0.7 ps, 56 slew misses.
   FLW-0157 After hold repair: setup WNS 15.2 ps, hold WNS 4.1 ps, 56 slew misses, 1 cells added.
   atu_top 5_2_eco: setup +11.6 ps at SS, hold +3.8 ps at FF, 49 slew misses,
     19 clock tree pins over 50 ps at SS (worst 84.3 ps)

Clock slew after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The 15 register clock pins over 50 ps at TT in trial top5 (74 ps at SS) sit on one 17-pin net beside the
walker's directory, ``clknet_leaf_22_core_clk_regs``, 53 um tall with a repair buffer at its far end. At
the tree stage it read 22.7 ps at SS on the M5 estimate and 23.4 ps on an M2 estimate, and 80.6 ps after
global routing. Trial top5's detailed route laid it 75% on M2 to M4 (the global router gives a net
whose loads are all register clock pins the signal layers; in run C's slice such nets lie 90% on M2
and M3, while nets with buffer or gate loads lie 76 to 93% on M5 and M6). The tree stage does not see it, so the routed ECO
now looks at every clock net on the extracted parasitics and, over 45 ps at SS, sizes its driver up to
BUFx16f, copies the driver for half of its loads, or puts a repeater at the centre of three loads or
fewer. On trial top5's route (ecoC, 3 threads, 23:07 UTC)::

   FLW-0158 Clock net clknet_leaf_22_core_clk_regs: 84.3 ps at SS on 16 loads, driver BUFx16f_ASAP7_75t_SL.
   FLW-0158 Clock net clknet_1_0_0_core_clk_regs: 55.7 ps at SS on 5 loads, driver BUFx16f_ASAP7_75t_SL.
   FLW-0158 Clock net net37177: 45.7 ps at SS on 6 loads, driver BUFx6f_ASAP7_75t_SL.
   FLW-0158 Clock net net37183: 62.4 ps at SS on 1 loads, driver BUFx4f_ASAP7_75t_SL.
   FLW-0157 After hold repair: setup WNS 15.2 ps, hold WNS 4.1 ps, 47 slew misses, 7 cells added.
   atu_top 5_2_eco: setup +1.8 ps at SS, hold +3.8 ps at FF, 31 slew misses,
     clock tree worst pin 46.0 ps at SS, none over 50 ps

The new clock loads moved arrivals by a few ps, so hold fell to -7.2 ps before the hold step and setup
came out at +1.8 ps instead of +11.6 ps.

Run E and the slice's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run E, a ``make signoff NUM_THREADS=6`` from a clean clone of 9222026 (23:02 UTC), was the first with
the registered ``cfg_`` inputs. Its slice placed at -4.1 ps and stopped at the global-route floor::

   atu_slice 4_cts: setup -0.1 ps, hold +4.8 ps at FF, register skew 86.1 ps,
     worst tree pin 112.8 ps at SS, 11 pins over 50 ps (run C: 60.2 ps skew, 56.2 ps, 5 pins)
   FLW-0140 Global route: setup WNS -55.5 ps, hold WNS -0.8 ps before repair.
   FLW-0141 Global route misses by too much for detailed routing (setup -38.2 ps, hold 6.5 ps).

The misses run from ``s2_a_data_q[41]`` into the queue, launched at 220.0 ps and captured at 159.9 ps,
so the tree's skew took 60 ps of the path. Two nets carry the tree's slew: ``clknet_gates_7`` (a BUFx12f
driving two copies of the walk-interface clock gate 93 um away, 112.8 ps) and ``clknet_1_0_0_core_clk``
(a first-level net that two split copies lengthened to 115 um, 105.3 ps). A trace in the slew rounds
showed both under 40 ps when the rounds ended and, on the same placement, 97 to 113 ps once the CTS
repairs had run. A fresh session on the saved database gives the second figures, so the rounds worked
on figures that were not current for the nets they had just changed. The rounds now run a second time
after the repairs, a net with a BUFx16f driver and three loads or fewer gets a repeater at the centre
of its loads, and the rounds go on to eight (00cf384).

On run E's placement (slice trials from 23:24 UTC, 4 threads):

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage
     - global route
   * - sliceT: repeaters, rounds once
     - skew 91.9 ps, 10 pins over 50 ps (112.8 ps)
     - -61.5 ps before repair, -38.1 ps after, stopped at the floor
   * - sliceT2: rounds again after the repairs
     - skew 106.2 ps, 2 pins over 50 ps (50.5 ps), hold -25.5 ps at FF
     - -40.4 ps before repair, +0.1 ps after the setup repair, -42.3 ps after the hold repair and the
       second slew repair, stopped at the floor
   * - sliceT3: setup repaired again after the second slew repair
     - as sliceT2
     - -3.4 ps at SS, hold +7.0 ps at FF, worst tree pin 46.7 ps, none over 50 ps, 41 slew misses

The second slew repair at global routing (its 21 buffers on 11 nets) had found 315 endpoints failing
again, and the setup repair after it restored them.

DRC on the present sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drc tool row was tried again with signoff 1.6d on trial top5's final database (``--only drc``,
847 s, 173 of 864 windows). The verdict is the same: 1,398 M4.W.3 markers, and the note names only the
top's own SRAMs as black boxes. ``scripts/own/drc_markers_on_sram_pins.py`` on those markers::

   atu_slice: 7 SRAMs, 284 M4 supply pin shapes, 3952 supply vias on them (0 on a pin of the other net), 24964 other supply vias with M4
   M4.W.3: 1398 markers, 1398 on an SRAM supply pin via, 0 off, 711 vias marked

Clock layers
~~~~~~~~~~~~

Run C's slice has 181.4 um of trunk wire below M5 in segments over 1 um, besides 157.8 um of shorter
segments that the check takes as pin access. Of the 181.4 um, 174.3 um are on M4, 133.8 um are on nets
whose loads are all buffers and 47.6 um on the seven nets with buffers and registers, and 97.8 um are
in runs of 5 to 13 um that the detailed router laid on M4 inside guides on M5 and M6. Neither router
here takes a layer range for one net, so this row stays open.

Run F
~~~~~

Run F is ``make signoff NUM_THREADS=6`` on a clean clone of 00cf384, started at 23:50 UTC on
2026-12-25 with an empty build folder. It ended at 01:28 UTC with ``make signoff failed: atu_top-layout
handoff atu_top own-checks``: the slice was built and signed off, and the top stopped at its
global-route floor.

The slice placed, built its tree and globally routed exactly as trial sliceT3 (-3.4 ps at global route),
and its detailed route ended with no violation. The ECO then sized 37 drivers and took setup from
-10.2 ps to +5.2 ps before its reroute of 218 nets, which left -7.9 ps::

   atu_slice 5_route: setup -10.2 ps, hold +2.0 ps at FF, 129 slew misses, worst tree pin 43.8 ps,
     register skew 96.8 ps, utilization 55.4%, routing violations 0
   atu_slice 5_2_eco: setup -7.9 ps, hold +5.0 ps at FF, 65 slew misses, worst tree pin 42.8 ps

Its sign-off (01:00 UTC, from run F's own checkout)::

   OPEN  slack        setup/func/SS: -0.007885 ns, u_queue.pick_index_q[1]$_SDFF_PP1_/QN to
                      u_queue.candidate_valid_q$_SDFF_PN0_/D; 5 of 9823 endpoints miss
   OPEN  electrical   slew/func/SS: 62 pins over; worst _33195_/A1 0.121 ns
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed (survivors 94, 95 and 104, as before)
   PASS  gatesim      24 of 24 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN atu_slice (not signed off): 26 passed; open: slack, electrical

Clocks now pass at the slice with the slew rounds run again after the CTS repairs. The own checks on the
slice passed the scan shift (8 of 8 chains), the floorplan (55.4%, 9.9% SLVT) and the four-state
simulation, and the clock layers missed with 153.5 um below M5 (142.0 um of pin access besides).

The slew misses that sizing cannot reach are mostly behind BUFx24 repeaters: ``place9858`` (BUFx24,
17 loads over 33 by 14 um) is driven by an INVx1 and gives 121 ps at SS, TT and FF alike. A variant of
the ECO that sized the stage before a buffer at its largest and put a BUFx6f after a logic cell at its
largest (trial eco3S, a second round on run F's slice) came to +2.7 ps and 46 slew misses, against
+4.6 ps and 36 for a plain second round (trial eco2S), so it was dropped.

A second ECO round on run F's slice (eco2S, 3 threads, 00:49 UTC) read the first round's database and
extraction::

   FLW-0150 Extracted: setup WNS -7.9 ps, hold WNS 5.0 ps, 65 slew misses before the ECO.
   FLW-0154 After sizing: setup WNS 5.0 ps, hold WNS 5.0 ps, 41 slew misses.
   atu_slice 5_2_eco: setup +4.6 ps at SS, hold +5.0 ps at FF, 36 slew misses, 0 routing violations

So the ECO now runs twice (5_2_eco and 5_3_eco, bf6c597). Trial F2 wrote the final database and the
views from that second round by hand, with run F's commands (final.tcl with ``ROUTED_DB`` and
views.tcl for each kind), and its sign-off is recorded below.

Run F's top placed at +23.6 ps and built its tree at +22.3 ps and +1.8 ps of hold at FF. Its global
route read hold at -124.6 ps at FF before repair, and the hold repair stopped at -51.8 ps with
RSZ-0064, so the stage stopped at its floor::

   FLW-0140 Global route: setup WNS -14.1 ps, hold WNS -124.6 ps before repair.
   FLW-0141 Global route misses by too much for detailed routing (setup -4.5 ps, hold -52.4 ps).

The worst hold path is a scan link between two ``u_walker.directory_valid_q`` registers whose capture
clock passes ``clknet_2_3_0_core_clk_regs``, a first-level net of about 75 um from (198.0, 252.5) to two
repeaters near y = 198, on which the global route's parasitics give 130 ps of wire delay at FF. The
capture clock arrives at 365.6 ps and the launch at 169.5 ps. Trial topG built the top's tree again
from run F's placement without the slew rounds after the CTS repairs (the slice keeps them), and came
to global routing at +9.9 ps and -69.8 ps of hold; its hold repair reached +7.3 ps, and the second slew
repair with its setup repair and reroute took hold to -20.5 ps, so it stopped at the floor too. The
hold repair now comes after the second slew and setup repairs (36f7f50).

Trial topG
~~~~~~~~~~

Trial topG is run F's top, built again from run F's placement (3_place.odb of 00:04 UTC) with the flow
of 36f7f50 (no slew rounds after the CTS repairs at the top, hold repair last at global routing), by
hand with the flow's scripts on 8 threads. From its routed database on, it read trial F2's slice views,
so that the top and the slice it was signed off with are the same layout. It ran one ECO round, for
want of time, and a second round was started beside its sign-off (trial topG2).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - slew misses
     - clock tree, worst pin at SS
   * - tree (01:24 UTC)
     - +22.9
     - +7.3
     - 106
     - 45.7 ps, none over 50 ps
   * - global route (02:14 UTC)
     - +8.7
     - +7.8
     - 35
     - 210.7 ps, 5 pins over 50 ps
   * - detailed route (02:47 UTC), 0 violations
     - -8.1
     - +4.8
     - 73
     - 167.3 ps, 7 pins over 50 ps
   * - first ECO round (03:17 UTC), 0 violations
     - +13.7
     - -11.1
     - 32
     - 78.0 ps, 7 pins over 50 ps

Global routing read -69.8 ps of hold at FF before its repairs and +7.8 ps after them, so the new order
holds. The clock tree's worst pins sit behind ``clknet_2_3_0_core_clk_regs`` again (167.5 ps at SS after
routing). The ECO's clock step put a repeater at the centre of its three loads and sized or split three
more nets, which took the worst pin to 78.0 ps; the long wire from the driver to the repeater stays.
The new clock arrivals came after the ECO's hold step had been judged, so hold ended at -11.1 ps, which a
second round repairs in the flow.
