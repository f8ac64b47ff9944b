fhlt_core: trunk parasitics and extraction margins
==================================================

Run ``core-7``, the top from synthesis to GDS over the partition's routed run
``port-route-3``, with the partition's wire RC for each corner
(``port_rc.tcl``: capacitance 1.12 times the platform's at the slow corner and
0.88 times at the fast one), which the partition took up after its sign-off
run had found the nominal figures optimistic.

The run routed clean (no overflow, no router violation, no antenna
violation), but the final report read the extracted SPEF with 371 warnings,
all on the H-tree's nets::

   [WARNING STA-1652] .../6_final.spef line 309123, pin htree_west_tap:63 not found.

The H-tree script named each trunk net after the buffer that it feeds
(``htree_arm1`` to ``htree_arm4``, ``htree_west_middle``, ``htree_west_tap``
and so on), and those are also instance names. SPEF names a net's inner nodes
``NET:N``, and the reader takes ``htree_west_tap:63`` for pin 63 of the
instance ``htree_west_tap``. The nodes are dropped, so the trunk nets were
timed with broken networks, in the flow's final report and in the tap report
alike (core-6 had 344 such warnings). The counts per net were 143 on
``htree_west_tap`` and 93 on ``htree_east_tap``, the stubs to the partitions.

The same report found the ``rst_n`` port buffer over its limit after
extraction, with repair having worked on the estimate::

   input876/X                              0.30    0.32   -0.02 (VIOLATED)

Its worst setup path (-0.24 ns) runs from ``scan_en`` into ``u_port3``, a
path of the flow SDC only, since both sign-off modes hold ``scan_en``.

Fixes for ``core-8``: the trunk nets are called ``clk_arm1`` to ``clk_arm4``,
``clk_spine``, ``clk_west_half``, ``clk_west_stub`` and the like, and design
repair keeps 20% of capacitance in hand (``CAP_MARGIN = 20``).

.. list-table::
   :header-rows: 1

   * - Figure
     - core-6
     - core-7
   * - Partition run
     - port-route-2
     - port-route-3
   * - Wire RC of the estimates
     - nominal
     - 1.12 / 0.88 of nominal capacitance at slow / fast
   * - SPEF warnings on trunk nets
     - 344
     - 371
   * - Final report, setup WNS / TNS (ns)
     - +0.22 / 0
     - -0.24 / -0.48 (scan_en, flow SDC only)
   * - Capacitance violations
     - 0
     - 1 (rst_n port buffer, 0.32 pF for 0.30)
   * - Overflow / router violations / antenna violations
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Detailed routing
     - 449 s
     - 234 s
