Partition size and the number of streams
========================================

The first placed partition had 8 streams and came out at 43,589 cells, two
and a half times the planned 17,000. Synthesis alone gave 37,705 cells, of
which the per-stream statistics (``u_stats/u_stats``, 15,519 cells) and the
sequence tracker (2,297) were the largest part. Every stream keeps 560
flip-flops of statistics and sequence state, and the IHP flip-flop with reset
is 49 um2, so the flip-flops alone filled most of the area.

We synthesized the partition four ways with the same RTL, changing only
``STREAMS`` and the ABC script (``ABC_AREA``). Counts are Yosys's, with the
two SRAMs and before the flow removes ABC's buffers.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - ABC_AREA
     - Cells
     - Area with SRAMs (um2)
   * - 8
     - 1
     - 38,082
     - 964,000
   * - 8
     - 0
     - 26,973
     - 935,000
   * - 4
     - 1
     - 30,354
     - 798,000
   * - 4
     - 0
     - 22,782
     - 785,000

STREAMS = 4 with ABC_AREA = 0 comes nearest the planned size, and the
requirements accept 4 to 8 streams (with 4, a stream gets 128 bins). A trial
placement of it met setup before any repair (WNS +0.18 ns at the slow corner,
from the detailed placement report), so the faster script was not needed. We
set both and sized the die for 54% utilization of cells and macros at the
floorplan: 761,956 um2 over a 1,470.24 um wide core gives 960.12 um of rows,
so the die is 1,480 x 967.68 um.

Run streams4 then gave, from the flow's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - stream8
     - streams4
   * - cells at floorplan
     - 34,945
     - 20,937
   * - cells placed
     - 43,589
     - 25,620
   * - utilization at floorplan
     - 54%
     - 54.0%
   * - utilization placed
     - 64.1%
     - 62.0%
   * - setup WNS placed (ns)
     - -0.028
     - +0.219

The partition is still 1.5 times its planned size. Nothing in the design
serves no function, and a further cut would mean moving statistics out of
flip-flops, which the requirements place there. The figure is recorded as it
stands.
