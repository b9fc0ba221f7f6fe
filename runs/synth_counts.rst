First synthesis cell counts
===========================

The first synthesis of both levels ran on 2026-12-24 at 23:41 UTC, on the RTL as it stood in the
working tree then (slice with ``PAGES`` = 16), with:

.. code-block:: sh

   make synth-atu_slice synth-atu_top

That is Yosys with read_slang, the level flattened, flops mapped to the LVT flop that has a scan
twin, and ABC mapping for delay over LVT, RVT and SLVT with the grade's SS libraries. At the top, the
four slices are black boxes, so its counts are its own cells only.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - planned
     - flops
     - clock gates
     - SRAMs
     - SLVT
     - area (um2)
   * - atu_slice
     - 31,704
     - 25,000
     - 5,344
     - 70
     - 7
     - 5,403 (17.0%)
     - 3,993
   * - atu_top
     - 9,000
     - 16,000
     - 2,225
     - 31
     - 3
     - 851 (9.5%)
     - 1,201

Both levels hold SLVT under the 28% limit. Buffers and ties are 2,200 of the slice's cells and 510 of
the top's. The slice is 27% over its planned size before scan, and the top 44% under. Neither count
includes scan insertion, the clock tree or repair.

A rerun at 00:28 UTC, on the working tree of that time, gave 32,744 slice cells (SLVT 17.3%) and 8,960
top cells (SLVT 9.3%). To see where ``PAGES`` puts the slice, the same script ran once more at 00:31
UTC with ``read_slang -G PAGES=8``. That slice has 26,805 cells (4,600 flops, SLVT 16.6%), still 7% over
the planned 25,000 at the lower bound of the accepted range. The RTL now sets ``PAGES`` to 8, and
``make synth`` at 01:04 UTC gave the same 26,805 slice cells.

A timing run in OpenSTA on the first slice netlist (``PAGES`` = 16), with the functional SDC, ideal
clocks and no wires, gave a worst register-to-register arrival of 772 ps (slack 122 ps), ending in the
page slots' queued flags (``u_pages.queued_q``). This is only a first look, since placement adds the
wires.
