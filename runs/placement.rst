Placement of both levels
========================

Both levels are placed by ``make place-atu_slice place-atu_top`` (floorplan, scan flop swap, power grid,
taps, global placement, scan stitch by location, repair and detailed placement), with timing at SS with
the long-life derates and 30 ps of uncertainty. Each level takes about 10 minutes on 4 threads.

Slice
-----

The first placement (00:03 UTC, ``PAGES`` = 16) missed by 19.2 ps. Its worst paths all started at the
``scan_en`` port and ended at scan-enable pins, because the flow leaves ``scan_en`` free so that shift
paths get hold repair, and the functional SDC gave it a 377 ps input delay at 943 ps::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: s3_payload_q[43]$_DFF_P_
       377.00  377.00 v input external delay
     ...
                875.76   data arrival time
                -19.21   slack (VIOLATED)

The enable only changes between shift cycles of 10 ns, so in flow runs its tree now gets ten core cycles.
Sign-off's modes never see this setting: func holds ``scan_en`` at 0 by case analysis, and shift times it
at the 10 ns shift period. After that change and with ``PAGES`` set to 8, the worst paths are the S3
decision, as the plan expected. The worst path at 03:01 UTC runs from a page slot's filled flag through
the flow lookup to a queue tail pointer::

   Startpoint: u_pages.filled_q[3]$_SDFFE_PN0P_
   Endpoint: u_queue.tail_q[2]$_SDFFE_PN0P_
     77.95   77.95 v u_pages.filled_q[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
                881.63   data arrival time
                883.04   data required time
                  1.41   slack (MET)

The next ones start at the S2 read-data registers (``s2_a_data_q``) and end at the queue's ordered and
slotless flags and the S3 payload register, with 2.6 to 3.5 ps of slack.

.. list-table::
   :header-rows: 1

   * - run (UTC)
     - ``PAGES``
     - WNS
     - WNS after trial global route
     - cells (no taps)
     - utilization
   * - 00:03
     - 16
     - -19.2 ps (scan_en)
     - -103.1 ps
     - 37,656
     - 55.2%
   * - 00:27
     - 16
     - +1.3 ps
     - -35.8 ps
     - 38,888
     - 52.9%
   * - 03:01
     - 8
     - +1.4 ps
     - -41.7 ps
     - 31,629
     - 53.3%

The trial global route costs about 43 ps, which the clock tree and routing stages must win back. The
six slew misses left at placement are constant outputs (``cfg_status[0]``, ``wk_slot[4:3]``) that
synthesis drives through small buffers from tie cells.

Top
---

The first top placement (00:32 UTC) missed by 1,476 ps. Its report was overwritten by later runs before
its paths were recorded, so the cause is not written down here. The placement of 03:13 UTC meets timing
with +18.0 ps (+5.7 ps after a trial global route) and no overflow, on a 240.5 by 360.7 um die at exactly
1.5:1, with 10.8 um channels between slices.

On 2026-12-25 the top was placed again on a new machine, with the slot fields of the walk buffers
sized from ``PAGES``. Each step below came from the report of the one before it.

.. list-table::
   :header-rows: 1

   * - run (UTC)
     - change
     - WNS (ps)
     - WNS after trial global route (ps)
     - slew misses
     - cells (no taps)
     - SLVT
   * - 03:58
     - rows cut in the channels
     - -41.5
     - -45.9
     - 63
     - 34,218
     - 13.8%
   * - 04:34
     - buffers for the tr ports beside the SRAMs, scan_en buffers at the channel mouths
     - -53.4
     - -42.0
     - 2
     - 29,249
     - 9.1%
   * - 05:03
     - chains split by band, dangling buffer trees behind scan_in removed
     - +2.6
     - -41.1
     - 2
     - 29,260
     - 9.1%
   * - 05:32
     - the placer's own buffers no longer kept
     - -5.1
     - -5.9
     - 0
     - 26,167
     - 19.7%
   * - 05:51
     - a region for the ring core at mid-height beside the slices
     - +28.4
     - +9.2
     - 0
     - 26,143
     - 18.4%
   * - 06:16
     - a region beside each slice's pins for its reset and ready flops
     - +19.8
     - +4.2
     - 0
     - 26,291
     - 18.9%

The 04:34 miss was a 340 um scan link from south to north across the SRAM column. SDFH has a setup arc
on SI with no condition on SE, so the link is timed at 943 ps in func too, and the band order keeps every
link short. At 05:51, ``cfg_addr`` to ``u_slice0`` had missed by 41 ps from a ring core placed far from
it. The worst path of the 06:16 placement runs from ``u_walker.u_arbiter.full_q[0]`` to
``w0_vpn_q[22]``. About 19,500 of the top's 26,291 cells are buffers and inverters. Most of them repeat
the 576-bit neighbor bus and the request and translation lanes over up to 360 um, so the top holds
three times the 8,951 cells of its synthesis.

The placement of 06:16 passes ``make check-placed-atu_top`` (8 of 8) and the top's early sign-off with
the placed slice's abstract (lock, placement, constrained 19 of 19, exceptions, sdc). All nine chains
run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 hold 254 to 268 of the top's flops and four
times 575 slice flops, and chain 8 holds the 172 ring flops.

Items closed since the first placement
--------------------------------------

- The 8 unconstrained endpoints ``u_walker.u_arbiter.*slot_q[4:3]`` are gone, since the walk buffers
  keep only the slot bits that ``PAGES`` drives.
- The 64 slew misses at the top are 0 since 04:34.
- The channels between slices hold no cells since 03:58. Placement blockages made global placement
  diverge (GPL-0305), because it counts their area inside every region, so the rows there are cut.

Open items at placement
-----------------------

- Two of the checks overlap: the placed-design check of CI and the project's floorplan-target script
  both hold utilization, outline and channels.
- The slices' ``wk_slot[4:3]`` outputs are constant and now unread at the top.
