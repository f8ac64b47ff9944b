Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner (setup) and the fast corner (hold), from the flow's own reports at the
stage named. Hold before the clock tree is taken with ideal clocks and is not
repaired yet. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - fhlt_port stream8 (STREAMS 8, ABC_AREA 1, 1,480 x 1,175.58 um)
     - detailed placement
     - -0.028
     - -0.36
     - -0.21
     - not run
     - not run
     - 810,999
   * - fhlt_core stream8 (top over the stream8 partition views)
     - detailed placement
     - +0.36
     - 0
     - -0.71
     - not run
     - not run
     - not recorded
   * - fhlt_port streams4 (STREAMS 4, ABC_AREA 0, 1,480 x 967.68 um)
     - detailed placement
     - +0.219
     - 0
     - -0.479
     - not run
     - not run
     - 574,352
   * - fhlt_core core-proto (H-tree on the earlier top, stream8 views)
     - global route, stopped
     - -0.019 (tree)
     - not recorded
     - +0.036 (tree)
     - 10,281 (5th iteration)
     - not run
     - not recorded
   * - fhlt_core core-1 (3,090 x 2,145.36 um, views of the partition's tree)
     - global route, stopped
     - +0.014 (tree)
     - not recorded
     - +0.031 (tree)
     - 10,837 (5th iteration)
     - not run
     - not recorded
   * - fhlt_core core-2 (chains along rows, no clock NDR)
     - global route
     - +0.046 (tree)
     - not recorded
     - +0.031 (tree)
     - 6,203
     - not run
     - not recorded
   * - fhlt_core core-3 (ring 40 um, 3,130 x 2,185.36 um)
     - global route
     - -0.37
     - -0.37
     - +0.14
     - 0
     - not run
     - not recorded
   * - fhlt_core core-4 (clock wires estimated on Metal5)
     - global route
     - -0.42
     - -0.42
     - +0.13
     - 0
     - not run
     - not recorded
   * - fhlt_core core-5 (second repair ahead of detailed routing)
     - global route, repaired again
     - +0.01
     - 0
     - +0.04
     - 0
     - not run
     - not recorded
   * - fhlt_core core-6 (views of the routed partition)
     - GDS
     - +0.238 (one corner a session; flow report +0.22)
     - 0
     - +0.048 (one corner a session)
     - 0
     - 0
     - 191,530
