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

   The slice after routing and fill (06:48 UTC).

.. figure:: atu_slice_clock.png

   Its clock nets: leaf wiring in red, M5 in green and M6 in blue.
