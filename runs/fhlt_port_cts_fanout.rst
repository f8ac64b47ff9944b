fhlt_port: clock buffer over the fanout limit
=============================================

Run ``port-cts-2``, with the SRAM clock branch of
``fhlt_port_cts_sram_clock.rst``, and its repeat ``port-cts-3``.

Cause
-----

The gated clock of the pass-through station (``u_station/data_clk``, 137
flops in about 160 x 120 um) got an H-tree whose upper levels were one or two
wire units long. The builder placed no buffers on them, so the root drove the
whole fourth level::

   max fanout
   Pin                                   Limit Fanout  Slack
   clkbuf_0_u_station/data_clk/X             8     16     -8 (VIOLATED)

The kit's Liberty gives every output a fanout limit of 8, clock nets included,
and sign-off holds the clock tree to it.

Fix
---

After the tree, before the repair, a clock buffer with more than 8 loads is
cloned on the same input net, and its loads are split between the copies
from west to east. The root of the station's tree then drives 8 buffers, and
the clock gate drives two roots.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - port-cts-2
     - port-cts-3
   * - Clock fanout violations
     - 1 (16 loads)
     - 0
   * - Registers, slow: min / mean / max (ns)
     - 1.843 / 2.022 / 2.140
     - 1.843 / 2.024 / 2.140
   * - Registers, fast: min / mean / max (ns)
     - 0.944 / 1.017 / 1.111
     - 0.944 / 1.018 / 1.111
   * - Setup WNS slow / fast (ns)
     - 0.137 / 1.969
     - 0.137 / 1.969
   * - Hold WNS slow / fast (ns)
     - 0.178 / 0.020
     - 0.178 / 0.020

``port-cts-3`` is the tree that the routing runs and the first partition
views start from.
