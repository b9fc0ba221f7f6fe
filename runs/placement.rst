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

Open items at placement
-----------------------

- The top's early sign-off on the placed database finds 8 unconstrained endpoints,
  ``u_walker.u_arbiter.*slot_q[4:3]``. They capture ``wk_slot[4:3]``, which the slice holds at 0 with
  ``PAGES`` = 8, so the slice's timing view has no arc for those pins. The slot fields of ``wk_`` and
  ``fl_`` should follow the slot count.
- 64 slew misses remain at the top, 60 of them at ``tr_data`` port buffers (about 87 ps against 80 ps),
  because the port buffers are added after global placement and stand near the slices.
- Logic cells stand in the channels between slices (75, 64 and 52 cells) in an earlier placement, since
  the channels have no placement blockage yet.
- Two of the checks overlap: the placed-design check of CI and the project's floorplan-target script
  both hold utilization, outline and channels.
