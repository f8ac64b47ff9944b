fhlt_core: routed top
=====================

Run ``core-8``, the top from synthesis to GDS over the partition's routed run
``port-route-3``, with the trunk nets renamed and 20% capacitance margin in
repair (``fhlt_core_spef_names.rst``). The die is 3,130 x 2,185.36 um with a
40 um ring. ``make finish`` in ``flow/fhlt_core`` builds it in 687 s on 8
threads, 379 s of it in detailed routing.

Clock
-----

The balance measured the partition's flip-flops on its routed database and
put short chains below the spine centre and the AXI4-Lite root::

   Balance: 4 taps, 5332 partition flip-flops at 1.691 ns inside, 2.756 ns from clk
   Balance: clk_core behind 5 x sg13g2_buf_2, mean 2.067 to 2.721 ns, target 2.756 ns
   Balance: clknet_0_s_axi_aclk behind 20 x sg13g2_buf_2, mean 0.475 to 2.738 ns, target 2.721 ns

In the routed database the first three arm nets lie on TopMetal1 (266 to
275 um each) and the spine on Metal5 (786 um from the centre, 382 and 402 um
beyond the halfway buffers). The stubs to the partitions use Metal2 to
Metal4. The last arm net, into the spine centre, has 148 um on TopMetal1 and
126 um on Metal4: the detailed router left TopMetal1 40 um short of the
spine, although the global route had all 280 um there.

``scripts/tap_report.tcl`` on the final database with the flow's extracted
SPEF, and the routed partition with its own:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - slow
     - fast
   * - Tap arrivals, midpoint of early and late
     - 1.088 to 1.120
     - 0.492 to 0.521
   * - Tap spread (limit 0.150)
     - 0.033
     - 0.029
   * - Top clk registers, mean (min to max)
     - 2.882 (2.828 to 2.923)
     - 1.307 (1.270 to 1.341)
   * - Top aclk registers, mean
     - 2.689
     - 1.160
   * - Partition flip-flops, mean
     - 2.698 to 2.731
     - 1.269 to 1.298
   * - Skew within a partition (limit 0.5)
     - 0.292
     - 0.150
   * - Skew flat (limit 0.8)
     - 0.426
     - 0.197
   * - Insertion, latest late arrival (limit 4.6)
     - 3.069
     - 1.422

The taps of the east partitions come 20 to 30 ps after the west ones, since
the two stubs are routed differently.

Routing
-------

Global routing ended without overflow, with 41 jumpers and 1 diode from
antenna repair. The second repair found no rebuffer chain this time and left
0.04 ns of setup slack. Detailed routing ended clean after three rounds of
antenna repair::

   [INFO DRT-0199]   Number of violations = 5196.
   ...
   [INFO GRT-0015] Inserted 41 diodes.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Wire length 886,233 um (Metal2 229,948, Metal3 339,518, Metal4 96,488,
Metal5 212,570, TopMetal1 7,707) and 76,683 vias. ``scripts/tm2_spacing.py``
on the GDS::

   TopMetal2 in fhlt_core: 109 shapes, 0 wider than 5.0 um
   PASS no TopMetal2 line within 5.0 um of a wide one over 50.0 um

The kit's DRC deck, main rules without the density and extra ones, found no
marker in the GDS (37 tables, 41 minutes on 2 processes)::

   KLayout DRC Check Passed: No DRC violations detected in the layout.

The kit's antenna deck, made stricter so that it credits a diode only on the
gate's own net, marks 8 gates in the GDS with a cumulative ratio between
200.2 and 208.5, against the limit of 200. Six of them lie inside the
partitions beside their clock pins (two in each of three copies, 203.2 to
208.5). The other two are gates of ``u_bridge/_344_`` in the arm, at 200.2.

Timing
------

Each corner in an openroad session of its own, on the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - flow SDC, slow
     - +0.164 / 0
     - +0.340 / 0
   * - flow SDC, fast
     - +2.311 / 0
     - +0.050 / 0
   * - func, slow
     - -0.425 / -0.979
     - +0.340 / 0
   * - func, fast
     - +2.049 / 0
     - +0.050 / 0
   * - shift, slow
     - +0.164 / 0
     - +0.340 / 0
   * - shift, fast
     - +2.311 / 0
     - +0.050 / 0

The functional mode misses its bound on ``rst_n`` at four gates, and nowhere
else::

   u_link1/_510_/A (sg13g2_nand2_1)        4.000    4.425   -0.425 (VIOLATED)
   u_link3/_510_/A (sg13g2_nand2_1)        4.000    4.425   -0.425 (VIOLATED)
   u_link0/_510_/A (sg13g2_nand2_1)        4.000    4.064   -0.064 (VIOLATED)
   u_link2/_510_/A (sg13g2_nand2_1)        4.000    4.064   -0.064 (VIOLATED)
   u_core_reset/u_sync/stage1$_DFF_P_/D    3.593    3.456    0.137 (MET)

These are the test-mode reset bypasses of the four port links, which case
analysis blocks in this mode. The input delay of ``rst_n`` counts from the
mean clock arrival at the top's registers (about 3.0 ns), so the 4.0 ns bound
leaves about 1 ns for up to 1,900 um from the south pin to the far links. The
flow SDC bounds ``rst_n`` at 12 ns for the shift mode, so the flow never saw
this bound. This is left to the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - core-8
   * - Cells (without fill) / area
     - 12,167 / 191,622 um2
   * - Antenna diodes
     - 2,327 (12,666 um2)
   * - Hold buffers
     - 7 (114 um2, 0.06% of cell area)
   * - Overflow at global routing
     - 0
   * - Router violations / check_antennas
     - 0 / 0
   * - Fanout over 8 in the flow's report
     - 2 nets, each 4 cells and 9 or 10 diodes
