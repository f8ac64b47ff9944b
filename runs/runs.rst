Runs
====

One row per run that reached a stage worth recording. ``signoff.csv`` beside
this file is written by ``make signoff RECORD=--record`` and holds the
figures of both levels' sign-off runs: the partition's from run clean-2,
which runs clean-3 and clean-4 repeat within 2%, and the top's from trial
d4's build (recorded once for release 1.1), which run clean-4 repeats. The
release 1.2 configurations' figures (``fhlt_port_pair``, ``fhlt_core_pair``)
come from trial e16's development build (the partition's full sign-off run,
and the top's run without its DRC check), recorded with ``--record``.
Release 1.3's (``fhlt_port_repair``, ``fhlt_core_repair``) come from build
dev-11, recorded with ``--record``, which build dev-12 and run clean-8
repeat. Timing is at the slow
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
   * - fhlt_core core-7 (over port-route-3, wire RC per corner)
     - GDS
     - -0.24 (scan_en, flow SDC only)
     - -0.48
     - no violation
     - 0
     - 0
     - not recorded
   * - fhlt_core core-8 (trunk nets renamed, CAP_MARGIN 20)
     - GDS
     - +0.16 (flow report; +0.164 one corner a session)
     - 0
     - +0.050 (one corner a session)
     - 0
     - 0
     - 191,622
   * - fhlt_port port-cts-1 (SRAMs on the tree builder's macro tree)
     - clock tree
     - +0.111
     - 0
     - +0.030
     - not run
     - not run
     - 660,267
   * - fhlt_port port-cts-2 (SRAMs on an early branch)
     - clock tree
     - +0.137
     - 0
     - +0.020
     - not run
     - not run
     - 657,346
   * - fhlt_port port-cts-3 (clock fanout split)
     - clock tree
     - +0.137
     - 0
     - +0.020
     - not run
     - not run
     - 657,392
   * - fhlt_port port-grt-1 (layer adjustment 0.3)
     - global route
     - +0.015
     - 0
     - +0.027
     - 0
     - not run
     - 660,184
   * - fhlt_port port-grt-2 (adjustment 0.65, 0.5, 0.15)
     - global route, stopped by overflow
     - not reached
     - not reached
     - not reached
     - 4
     - not run
     - not recorded
   * - fhlt_port port-route-1 (clock port net with its double-spacing rule)
     - detailed route, stopped in iteration 17
     - +0.015
     - 0
     - +0.027
     - 0
     - 2
     - 660,184
   * - fhlt_port port-route-2 (nominal RC)
     - GDS
     - +0.308 (sign-off -0.024)
     - 0 (sign-off -0.031)
     - +0.031
     - 0
     - 0
     - 660,320
   * - fhlt_port port-route-3 (RC for each corner, scan port buffers)
     - GDS
     - +0.361 (sign-off +0.275)
     - 0
     - +0.034 (sign-off +0.030)
     - 0
     - 0
     - 660,394
   * - fhlt_core core-9 (AXI reset gates the slave's outputs, scan port buffers)
     - GDS, full sign-off run stopped in DRC
     - +0.49 (flow report)
     - 0
     - passed sign-off
     - 0
     - not finished
     - not recorded
   * - fhlt_core core-10 (transfer logic ahead of the reset gate, CAP_MARGIN 25)
     - GDS, full sign-off run
     - +0.41 (sign-off +0.369)
     - 0
     - sign-off +0.081
     - 0
     - 0
     - 192,100
   * - fhlt_port clean-1 (make signoff in a fresh clone)
     - GDS, SIGNOFF PASS
     - +0.68 (sign-off +0.379)
     - 0
     - sign-off +0.029
     - 0
     - 0
     - 653,701
   * - fhlt_core clean-1 (make signoff in a fresh clone)
     - GDS, SIGNOFF PASS
     - +0.33 (sign-off +0.283)
     - 0
     - sign-off +0.098
     - 0
     - 0
     - 193,446
   * - fhlt_core h2 (trial on clean-1's build: mirrored arm buffers, signals up to Metal5, balance on global routes)
     - final report
     - +0.37 (sign-off extraction +0.319)
     - 0
     - flat -0.017
     - 0
     - 0
     - not recorded
   * - fhlt_core b2 (trial: balance target 0.1 ns later)
     - final report
     - flat +0.376
     - 0
     - flat +0.023
     - 0
     - 0
     - not recorded
   * - fhlt_core h3 (trial: top's clk driver 100 um west of the arm)
     - final report
     - +0.38
     - 0
     - not run
     - 0
     - 0
     - not recorded
   * - fhlt_core h4 (trial: placement blockages over the arm's trunk columns)
     - final report
     - not recorded
     - 0
     - not run
     - 0
     - 0
     - not recorded
   * - fhlt_port clean-2 (make signoff in a fresh clone, ECO round)
     - GDS, SIGNOFF PASS
     - +0.68 (sign-off +0.385)
     - 0
     - sign-off +0.029
     - 0
     - 0
     - 653,707
   * - fhlt_core clean-2 (make signoff in a fresh clone, ECO round)
     - GDS, SIGNOFF PASS
     - +0.41 (sign-off +0.431)
     - 0
     - sign-off +0.090
     - 0
     - 0
     - 191,532
   * - fhlt_core t5c (clean-2's tree stage routed again: trunk-only clock nets, ECO hold into the partitions)
     - GDS
     - +0.446 (ECO round, flow extraction)
     - 0
     - +0.013 with 0.25 ns at the partition clock pins
     - 0
     - 0
     - 193,571
   * - fhlt_port clean-3 (make signoff in a fresh clone, release 1.0)
     - GDS, SIGNOFF PASS
     - sign-off +0.385
     - 0
     - sign-off +0.029
     - 0
     - 0
     - 653,707
   * - fhlt_core clean-3 (make signoff in a fresh clone, release 1.0)
     - GDS, SIGNOFF PASS
     - sign-off +0.392
     - 0
     - sign-off +0.100
     - 0
     - 0
     - 193,571
   * - fhlt_core d1 (top from the floorplan on the derated partition models, first context; ECO against the SDC's 0.05 ns)
     - GDS, views
     - sign-off extraction +0.237
     - 0
     - +0.094
     - 0
     - 0
     - 193,300
   * - fhlt_core d2 (second context: clock transitions as ranges)
     - GDS
     - sign-off extraction +0.014 (register fabric)
     - 0
     - +0.087
     - 0
     - 0
     - not read
   * - fhlt_core d3 (d2 with the ECO's setup margin of 0.2 ns: one cell resized)
     - GDS, views
     - ECO round +0.353
     - 0
     - +0.087
     - 0
     - 0
     - not read
   * - fhlt_core d4 (third context, widened; wrote the committed views and the top's record)
     - GDS, views
     - sign-off +0.357
     - 0
     - sign-off +0.088
     - 0
     - 0
     - 193,822
   * - fhlt_port clean-4 (make signoff in a fresh clone beside the locked limits, release 1.1)
     - GDS, SIGNOFF PASS
     - sign-off +0.385
     - 0
     - sign-off +0.029
     - 0
     - 0
     - 653,707
   * - fhlt_core clean-4 (make signoff in a fresh clone beside the locked limits, release 1.1)
     - GDS, SIGNOFF PASS
     - sign-off +0.357
     - 0
     - sign-off +0.088
     - 0
     - 0
     - 193,822
   * - fhlt_port_pair e2 (statistics-pair patch on release 1.1's partition, spread new cells, no ECO round)
     - patch routed
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - fhlt_port_pair e7 (patch, first ECO round)
     - ECO round routed
     - sign-off -1.320
     - sign-off -31.4
     - sign-off +0.145
     - 0
     - 0
     - not read
   * - fhlt_port_pair e8 (patch, two ECO rounds, resized start cells moved)
     - ECO rounds routed
     - sign-off +0.318
     - 0
     - sign-off +0.034
     - 0
     - 0
     - not read
   * - fhlt_port_pair e9 (patch, two ECO rounds, start cells kept in place)
     - ECO rounds routed
     - sign-off -1.172
     - sign-off -33.5
     - sign-off +0.035
     - 0
     - 0
     - not read
   * - fhlt_port_pair e10 (patch with isolation buffers, two ECO rounds, start cells kept in place)
     - ECO rounds routed
     - sign-off +0.263
     - 0
     - sign-off +0.035
     - 0
     - 0
     - not read
   * - fhlt_port_pair e11 (as e10, new clock gates in groups of 4 above the leaves)
     - ECO rounds routed
     - sign-off +0.008
     - 0
     - sign-off +0.034
     - 0
     - 0
     - not read
   * - fhlt_port_pair e12 (as e11, a clock buffer after each clone)
     - ECO rounds routed
     - sign-off -0.268
     - sign-off -2.106
     - sign-off +0.030
     - 0
     - 0
     - not read
   * - fhlt_port_pair e13 (one gate with a buffer tree, two levels above the leaves)
     - patch routed, stopped in the first round
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - fhlt_port_pair e14 (as e13, four levels above the leaves)
     - ECO rounds routed
     - sign-off -0.049
     - sign-off -0.15
     - sign-off +0.034
     - 0
     - 0
     - not read
   * - fhlt_port_pair e15 (e14's second round again at 0.6 ns; views and full sign-off)
     - views, sign-off
     - sign-off +0.281
     - 0
     - sign-off +0.034
     - 0
     - 0
     - 669,831
   * - fhlt_port_pair e16 (new flops shared among the chains, gate six levels above the leaves; views, full sign-off, --release at both levels)
     - views, sign-off
     - sign-off +0.287
     - 0
     - sign-off +0.033
     - 0
     - 0
     - 669,797
   * - clean-5 (make signoff at 6393ffb, fresh clone; release 1.1 rebuilt equal to its record, release 1.2's ECO again; stopped in the partition's drc)
     - sign-off of fhlt_port_pair
     - sign-off -0.256
     - sign-off -4.148
     - 
     - 0
     - 0
     - 
   * - fhlt_port_repair r3 (release 1.3: SRAM clock on the tree, round with 117 hold buffers, on clean-5's release 1.2 partition)
     - sign-off (frozen fails: 34 cells moved)
     - sign-off +0.315
     - 0
     - sign-off +0.032
     - 0
     - 0
     - 671,740
   * - fhlt_port_repair r4 (r3 with the frozen cells locked during the hold repair)
     - sign-off slack, frozen
     - sign-off -0.252
     - sign-off -4.035
     - sign-off +0.042
     - 0
     - 0
     - 
   * - fhlt_core_repair t3 (release 1.3 top: one gate by hand, round with the clocks' offset; r3's partition views)
     - sign-off, 9 groups
     - sign-off +0.358
     - 0
     - sign-off +0.052
     - 0
     - 0
     - 
   * - clean-6 (make signoff at 2c4a5fb, fresh clone, RECORD=--record; release 1.1 rebuilt equal to its record, release 1.2's partition other than clean-5's)
     - sign-off of fhlt_port_repair (rebuilt fails: views not yet committed)
     - sign-off +0.301
     - 0
     - sign-off +0.033
     - 0
     - 0
     - 671,947
   * - fhlt_core_repair t4 (clean-6's patched top, round with the stricter deck's markers: two diodes beside partition pins)
     - sign-off
     - sign-off +0.358
     - 0
     - sign-off +0.052
     - 0
     - 0
     - 194,310
   * - clean-7 (make signoff at cf80a42, fresh clone, empty build; stopped to give build dev-11 the cores)
     - release 1.1 partition, detailed route (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
   * - dev-11 (make signoff at cf80a42 from clean-6's release 1.1 layouts, RECORD=--record; views of release 1.3 committed from it)
     - sign-off of both levels (rebuilt fails: views not yet committed); own checks but the model context
     - sign-off +0.305 / +0.358
     - 0
     - sign-off +0.032 / +0.052
     - 0
     - 0
     - 671,629 / 194,282
   * - dev-12 (dev-11's results at c970ab5: partition views at the widened context, top patch and round again; views of release 1.3 committed from it)
     - sign-off of both levels with its views (PASS); model table
     - sign-off +0.305 / +0.358
     - 0
     - sign-off +0.032 / +0.052
     - 0
     - 0
     - 671,629 / 194,282
   * - clean-8 (make signoff at c970ab5, moved to 136a697 before sign-off; fresh clone, empty build)
     - SIGNOFF PASS at both levels, every own check PASS
     - sign-off +0.305 / +0.358
     - 0
     - sign-off +0.032 / +0.052
     - 0
     - 0
     - 671,629 / 194,282

From the clock tree on, the figures come from a session of our own on the
stage's database with both corners loaded, with placement or global-route
parasitics, or the flow's nominal extraction once routed, because the
flow's report of the tree stage shows the slack from before the repair in
``POST_CTS_TCL``. Sign-off figures are in parentheses. Area includes the
antenna diodes and leaves out the fill cells. Each run is described in its
own record: ``fhlt_port_cts_sram_clock.rst``, ``fhlt_port_cts_fanout.rst``,
``fhlt_port_grt_layers.rst``, ``fhlt_port_route_clock_pin.rst`` and
``fhlt_port_route.rst``.
