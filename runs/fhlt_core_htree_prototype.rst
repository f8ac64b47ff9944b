fhlt_core: H-tree prototype on the earlier top
===============================================

Run ``core-proto``, the clock-tree step and global routing of the earlier top
(3,090 x 2,561 um, from the stream8 partition views), in a scratch folder
while the new partition was still being built.

The H-tree script put 13 buffers on the trunk and moved the 1,438 top
registers onto ``clk_core``. The tree builder then worked only below that net
and ``s_axi_aclk``::

   [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clk_core s_axi_aclk.
   [INFO CTS-0010]  Clock net "clk_core" has 1438 sinks.

At the placement estimate the four clock pins of the partitions arrived
between 1.334 and 1.343 ns at the slow corner, 8 ps apart, and the balance
chains brought the top's mean to the partitions' within 5 ps::

   Balance: clk_core 8 x sg13g2_buf_2, mean 2.458 to 3.408 ns, target 3.404 ns

Global routing did not converge and was stopped after 16 minutes. In its
fifth iteration 10,281 of overflow lay in 5,726 gcells, 831 of it in the 20 um
ring below the south partitions. The 147 south pins other than the CPRI ports
were spread from x = 575 to 1,779 um, mostly under the partitions, so each of
their nets had to run sideways in the ring to reach the arm::

   violation type: Horizontal congestion
   	srcs: net:s_axi_wdata[11] net:s_axi_wdata[21] net:scan_in[2] net:s_axi_bresp[1] ...
   	comment: capacity:0 usage:6 overflow:6
   	bbox = (1634.4000, 28.8000) - (1641.6000, 36.0000) on Layer -

Fix: the south control pins keep within 40 um of the arm (``core_pins.tcl``),
so that their nets run north in the arm. The rest of the overflow sat at the
junction of the arm and the spine, on a database that was about to be
replaced, and was judged again on the new top.

.. list-table::
   :header-rows: 1

   * - Figure
     - core-proto
   * - Tap spread, slow, placement estimate
     - 8 ps
   * - Overflow, fifth iteration
     - 10,281 (831 in the south ring)
   * - South control pins
     - x = 575 to 1,779 um
