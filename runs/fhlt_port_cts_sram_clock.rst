fhlt_port: SRAM clock on its own early branch
=============================================

Runs ``port-cts-1`` and ``port-cts-2``, both from the placement of run
``streams4`` (STREAMS = 4, ABC_AREA = 0, die 1,480 x 967.68 um).

Cause
-----

In ``port-cts-1`` the tree builder put the four SRAM clock pins on its macro
tree together with the 17 clock gates, and then delayed that tree to the
registers' latency::

   [INFO CTS-0011]  Clock net "clk" for macros has 21 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3083 sinks.
   [INFO CTS-0036]  inserted 19 delay buffers

The SRAMs were then clocked at 1.89 ns at the slow corner, against a mean of
1.91 ns at the registers. Clock to ``A_DOUT`` takes 6.95 ns there, so the read
path kept only 0.47 ns. The write data met a hold time of 0.81 to 0.88 ns at
``B_DIN`` from flops on the same latency, and hold repair spent most of its
buffers there::

   0 |       0 |       0 |            0 |    +0.0% |  -0.625 | -30.555 | u_stats/u_hist_dv/u_ram/u_macro/B_DIN[31]
   [INFO RSZ-0032] Inserted 306 hold buffers.

Fix
---

The SRAM clock pins leave the clock net before the tree is built
(``PRE_CTS_TCL``) and are driven afterwards by one ``sg13g2_buf_16`` in the
SRAM gap, on the clock port's net (``POST_CTS_TCL``, ahead of the repair).
Every SRAM input had at least 3.55 ns of setup slack, so moving the SRAM edge
1.5 ns earlier costs nothing there, and the read path and the write-data hold
both gain it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - port-cts-1
     - port-cts-2
   * - SRAM clock pins, slow / fast (ns)
     - 1.89 / 0.93
     - 0.50 / 0.26
   * - Registers, mean at slow / fast (ns)
     - 1.91 / 0.94
     - 2.02 / 1.02
   * - Read path slack, slow (ns)
     - 0.47
     - 2.01
   * - Worst setup slack into an SRAM, slow (ns)
     - 3.55
     - 2.15
   * - Worst hold before repair (ns)
     - -0.625 (``B_DIN[31]``)
     - -0.083 (``u_regs``)
   * - Worst hold at ``B_DIN`` after repair, fast (ns)
     - 0.03
     - 0.49
   * - Hold buffers
     - 306
     - 136
   * - Setup WNS slow (ns)
     - 0.111
     - 0.137
   * - Hold WNS fast (ns)
     - 0.030
     - 0.020

Figures are from a separate session on the saved ``4_cts.odb`` with
placement parasitics, both corners loaded. The flow's own ``4_cts_final.rpt``
shows the slack from before the repair in ``POST_CTS_TCL``.

Note that the partition's timing views carry the early branch in
``min_clock_tree_path`` while the registers set ``max_clock_tree_path``. In
the views written from this tree these were 0.29 and 1.92 to 2.01 ns at the
slow corner, and 0.20 and 1.04 to 1.07 ns at the fast one. The top must
balance its own registers against the second figure.
