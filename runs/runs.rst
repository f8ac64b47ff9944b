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
