fhlt_core: routed top
=====================

Run ``core-6``, the top from its clock tree to the GDS over the views of the
routed partition (written with its extracted SPEF), on placement from
``core-3``. The die is 3,130 x 2,185.36 um with a 40 um ring.

Clock
-----

The balance measured the partition's flip-flops on its routed database and
put short chains below the spine centre and the AXI4-Lite root::

   Balance: 4 taps, 5332 partition flip-flops at 1.690 ns inside, 2.724 ns from clk
   Balance: clk_core behind 5 x sg13g2_buf_2, mean 2.063 to 2.725 ns, target 2.724 ns
   Balance: clknet_0_s_axi_aclk behind 20 x sg13g2_buf_2, mean 0.469 to 2.716 ns, target 2.725 ns

Global routing put the arm on TopMetal1 (251 to 287 um for each of its four
nets) and the spine on Metal5 (839 um from the centre, 388 and 410 um beyond
the halfway buffers), with the stubs to the partitions on Metal2 to Metal4.

``scripts/tap_report.tcl`` on the final database with the flow's extracted
SPEF, and the routed partition with its own:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - slow
     - fast
   * - Tap arrivals (midpoint of early and late)
     - 0.971 to 0.975
     - 0.439 to 0.444
   * - Tap spread (limit 0.150)
     - 0.004
     - 0.005
   * - Top clk registers, mean (min to max)
     - 2.865 (2.698 to 2.982)
     - 1.295 (1.200 to 1.389)
   * - Top aclk registers, mean
     - 2.703
     - 1.167
   * - Partition flip-flops, mean
     - 2.580 to 2.585
     - 1.215 to 1.220
   * - Skew within a partition (limit 0.5)
     - 0.289
     - 0.148
   * - Skew flat (limit 0.8)
     - 0.604
     - 0.267
   * - Insertion, latest late arrival (limit 4.6)
     - 3.132
     - 1.458

Routing
-------

The second repair ahead of detailed routing removed 28 chained rebuffer
cells and left 0.03 ns of setup slack on the global routes. Detailed routing
took 7.5 minutes on 8 threads and ended clean after three rounds of antenna
repair::

   [INFO DRT-0199]   Number of violations = 5111.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 35 diodes.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO ANT-0002] Found 0 net violations.

Wire length 892,009 um (Metal2 230,274, Metal3 335,720, Metal4 96,440,
Metal5 223,556, TopMetal1 6,018) and 76,817 vias. The GDS merge found every
cell, the partition's included::

   [INFO] No orphan cells in the final layout

``scripts/tm2_spacing.py`` on the GDS::

   TopMetal2 in fhlt_core: 109 shapes, 0 wider than 5.0 um
   PASS no TopMetal2 line within 5.0 um of a wide one over 50.0 um

Timing
------

Each corner in an openroad session of its own, on the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - flow SDC, slow
     - +0.238 / 0
     - +0.207 / 0
   * - flow SDC, fast
     - +2.348 / 0
     - +0.048 / 0
   * - func, slow
     - -0.353 / -1.383
     - +0.207 / 0
   * - func, fast
     - +2.043 / 0
     - +0.048 / 0
   * - shift, slow
     - +0.238 / 0
     - +0.207 / 0
   * - shift, fast
     - +2.348 / 0
     - +0.048 / 0

The functional mode misses its bound on ``rst_n`` at four gates::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_link1/_510_/A (internal path endpoint)
                            0.000    3.008 ^ input external delay
     4    0.388    0.621    0.643    4.189 ^ place4738/X (sg13g2_buf_4)
                                    -0.353   slack (VIOLATED)

These are the test-mode reset bypasses of the four port links, which case
analysis blocks in this mode. The input delay of ``rst_n`` counts from the
mean clock arrival at the top's registers (3.008 ns), so the 4.0 ns bound
leaves about 1 ns for 1,900 um from the south pin to the far links. The flow
SDC bounds ``rst_n`` at 12 ns for the shift mode, so the flow never saw this
bound. The synchronizer's first stage meets it by 0.007 ns. This is left to
the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - core-6
   * - Cells (without fill) / area
     - 12,068 / 191,530 um2
   * - Antenna diodes
     - 2,294 (12,487 um2)
   * - Hold buffers
     - 2 (33 um2, 0.02% of cell area)
   * - Overflow at global routing
     - 0
   * - Router violations / check_antennas
     - 0 / 0
   * - Flow run time, synthesis to GDS
     - 785 s (detailed routing 449 s)
