The project's own checks on good and bad inputs
===============================================

Each check that the project writes was run once on the design and once on an
input broken on purpose, to see it fail. The broken inputs were made in
scratch folders and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Check
     - On the design
     - On a broken input
   * - ``scripts/four_state.sh``
     - synthesized netlists of both levels (partition at STREAMS 4, top of
       run stream8): ``FOUR-STATE PASS: no control output unknown over 600
       cycles after reset``
     - the same top netlist with the reset pins of the 94 flip-flops of the
       AXI4-Lite slave tied high: ``unknown control output at cycle 0:
       00000000000xxxx0xxx000``, exit 1
   * - ``scripts/scan_shift.sh``
     - placed partition of run streams4: ``chain 0: 2666 flops, pattern
       intact``, ``chain 1: 2666 flops, pattern intact``, 5,332 of 5,332
       scan flops shifted
     - the scan data input of the 1,001st scan flop tied low: ``SCAN SHIFT
       FAIL: 1 chains``, 2,666 of 5,332 shifted, exit 1
   * - ``scripts/scan_shift.sh`` with the top netlist
     - routed top of run core-8 over the routed partition of run
       port-route-3: ``2666 flops, pattern intact`` on chains 0 to 7,
       ``chain 8: 1438 flops, pattern intact``, ``chain 9: 99 flops, pattern
       intact``, 22,865 of 22,865 scan flops shifted (1,537 in the top and 4 x
       5,332)
     - the same top netlist with the scan data input of the aclk flop
       ``u_axi/req_wdata[7]`` tied low: ``chain 9: no marker within 4000
       cycles``, ``SCAN SHIFT FAIL: 1 chains``, 22,766 of 22,865 shifted, exit
       1. With bit 1 of the ``scan_in`` pin of ``u_port2`` tied low instead,
       a Verilator run fails chain 5 in the same way (20,199 shifted, exit 1)
   * - ``scripts/ci_placed.tcl``
     - placed partition of run streams4: ``CI PLACED PASS``, 2 macros
     - the global placement of the same run, before the supplies of the
       placer's buffers were connected: ``FAIL 9254 supply pins are
       unconnected`` and ``PSM-0069`` on VDD and VSS, exit 1. The flow now
       connects them right after global placement.
   * - ``scripts/check_floorplan.tcl``
     - placed partition of run streams4: no failure
     - a copy of the placed partition of run stream8 with ``txi_data[0]``
       moved to the west edge: ``FAIL 1 pins on the wrong edge``, exit 1
   * - ``scripts/tap_report.tcl``
     - routed top of run core-8 with its extracted SPEF, over the routed
       partition: ``PASS taps within 0.15 ns, insertion within 4.6 ns, skew
       within 0.5 ns in a partition and 0.8 ns flat``
     - the clock-tree database of run core-8 with the east tap buffer moved
       700 um east: ``FAIL slow: tap spread 0.830 ns over the limit of 0.150
       ns`` and the flat skew at both corners, exit 1. A partition database
       that does not exist: ``FAIL slow: no flip-flop of the partition
       timed``, exit 1
   * - ``scripts/tm2_spacing.py``
     - GDS of run core-8: ``PASS no TopMetal2 line within 5.0 um of a wide
       one over 50.0 um``
     - a GDS with a 6 um TopMetal2 line 4 um from a 2 um line over 100 um:
       ``FAIL 1 places under 5.0 um beside a wide line over 50.0 um``, exit
       1. The same pair over 40 um, and at 5 um over 100 um, pass
   * - ``scripts/hold_buffers.tcl``
     - routed partition of run port-route-3: ``Hold share: 0.38% (limit
       8.00%)``, 153 hold cells of 2,498 um2, ``PASS``
     - the same database with ``HOLD_LIMIT_PCT=0``: ``FAIL: hold cells take
       0.38% of the standard-cell area, over 0.00%``, exit 1
   * - ``scripts/flat_timing.tcl``
     - partition alone (``FLAT_TOP=fhlt_port``), run port-route-3 with the
       SPEF of its sign-off run: worst setup +0.275 ns (func, slow), worst
       hold +0.030 ns (fast), ``PASS``
     - run port-route-2, whose setup missed by 0.024 ns: ``func slow setup
       all -0.024 -0.031`` and ``FAIL: 1 negative slacks or failed
       sessions``, exit 1; a SPEF older than its netlist and a missing
       netlist each stop every session with exit 1
   * - ``scripts/htree_layers.py``
     - routed top of run clean-1: ``clk_arm1`` 70.0% and ``clk_arm4`` 58.6%
       on TopMetal1, ``FAIL 2 trunk nets under 90% on their planned
       layer``, exit 1; trial h2: ``PASS``; run clean-2: ``clk_arm4`` 64.4%,
       ``FAIL 1 trunk nets under 90% on their planned layer`` (an open item)
     - the same DEF with the arm's Metal4 runs moved to TopMetal1:
       ``PASS every trunk net at least 90% on its planned layer``; an empty
       file: ``FAIL ... no DEF with 1000 units a micron``, exit 1
   * - ``scripts/flat_timing.tcl``, hold classes
     - clean-1's netlists and sign-off parasitics: one ``HOLD_CLASS`` line
       for each of the seven classes in every mode and corner, worst TX
       inputs +0.015 ns (fast), ``PASS``
     - a copy whose path list comes back empty: ``FAIL: func slow: no hold
       path`` in each session, exit 1; a copy that drops one class line:
       ``hold classes missing or repeated``, exit 1
   * - ``scripts/antenna_strict.sh``
     - partition GDS of run clean-1: ``2 gates marked, 8 markers``, exit 1,
       both at (461.905, 318.580) and (461.905, 320.380) um with
       sum_m1_m4 = 200.28; the same partition after its ECO round: no gate
       marked, exit 0
     - a missing GDS, an unknown top cell, and a report database that is
       missing, cut off, not XML or without the deck's last rule: exit 1
       each
   * - ``flow/scripts/eco.tcl``
     - routed partition of clean-1 with the deck's report: one diode, one
       net rerouted; without it: ``ECO: nothing to change``
     - a report database without the deck's last rule, a marker in another
       cell (the partition's report given to the top), and SPEF files older
       than the database: the round stops with an error each
   * - ``scripts/flat_timing.tcl``, pin groups, and ``scripts/budget_table.py``
     - both levels of run clean-2: 36 ``GROUP`` lines a session, TX inputs
       +0.014 ns hold and ``cap_out_*`` +2.223 ns setup, as the summary gives
       them; the table script writes both tables
     - a session log with one group line removed, a missing log, a slack
       written as ``0.4x1`` and no run name: exit 1 each; a pattern that
       matches no pin stops the session with ``FAIL``
   * - ``flow/scripts/trunk_clocks.tcl``
     - tree stage of run clean-2: the global router found 11 clock nets in
       place of 337, and TopMetal1 held 190 units of demand in place of
       1,186; the clocks at ``htree_core/X`` and the signal range (Metal2 to
       TopMetal1) are back after each call
     - not a check: ``scripts/htree_layers.py`` judges its result
   * - ``scripts/flat_spef.py`` and the annotation check of ``scripts/flat_timing.tcl``
     - both levels' sign-off SPEF of run clean-3, fast corner: one file of 175 MB in 19 s; the flat session reads it without a warning (26,725 before), ``ANNOTATION`` 0 drivers with a load unannotated and 0 in part, and 2,102 dummy loads, 256 SRAM B outputs and 10 unread inputs without parasitics, none with a load
     - trial d4's merged SPEF with the first net of ``u_port0`` removed (``u_port0/net2``): ``UNANNOTATED u_port0/u_stats\/u_dv_bin\/_568__3/L_LO (1 loads, ...)`` and ``FAIL: func fast: 1 drivers with a load have no parasitics, 0 have them in part``, exit 1; a partition SPEF with another capacitance unit: ``FAIL: *C_UNIT differs``; an instance that the top's SPEF lacks: ``FAIL: ... no instance u_port9``; exit 1 each
   * - context check of ``scripts/flat_timing.tcl`` (``FLAT_VIEWS=model``)
     - trial d4's top against the context it was built with: ``CONTEXT func slow 3104 checks, 0 misses, 8 tied pins left out``
     - trial d1's top against the first context, one clock transition an edge with a 15 ps band: ``CONTEXT_MISS u_port3/clk rise 0.133241 against 0.1079`` and 5 more, ``FAIL: func fast: 6 pin slews outside the context``, exit 1; trial d3's top: ``CONTEXT_MISS u_port2/scan_in[1] rise 1.107761 over 1.05``, exit 1; trial d4's top before tie-driven pins were left out: ``CONTEXT_MISS u_port0/port_id[0] rise 0.020088 over 0.02``, exit 1; without a context file: the ``PIN_SLEW`` lines, then ``FAIL: missing ...``
   * - ``scripts/port_context.py``
     - the ``PIN_SLEW`` lines of trial d1's top: the three context files, written again the same from the same logs
     - a log without ``PIN_SLEW`` lines: ``FAIL: ... no PIN_SLEW line``; one without the clock pins: ``FAIL: no clk pin``; exit 1 each
   * - the derated checks of ``flow/scripts/write_views.tcl``
     - every view of trial d4: ``Checks without derates: 1546 values of 387 pins, largest gap to the tool's values 0.0000 ns`` (partition), ``3552 values of 888 pins ... 0.0000 ns, 4 across clocks with an offset`` (top)
     - while it was written, on the top's real paths: with one query a path group, ``FAIL: s_axi_aresetn s_axi_aclk rise hold: the formula gives 1.623278 without derates, the tool 1.84215`` (the group's worst path ended at an output); with each clock's period taken for a check across clocks, ``FAIL: scan_en s_axi_aclk rise setup: the formula gives 9.055288 ..., the tool 0.91729``; no view was written either time
   * - ``scripts/model_table.py``
     - the three runs of ``make model-timing`` on trial d4's build: 144 rows, 0 misses; the gaps over 20 ps are the three named ones, within their bounds
     - trial d4's flat run against the top with release 1.0's partition models: 42 ``MISS`` rows (RX inputs hold +0.066 ns at the fast corner and +0.146 ns at the slow one, the inner inputs' setup +0.314 ns slow), exit 1; a run folder whose flat sessions had failed: ``FAIL: ... no GROUP line``, exit 1
   * - ``scripts/gds_no_date.py``
     - the partition's final GDS of runs clean-2 and clean-3, each written again: one checksum for both (md5 676b33dc00b8...), 245 cells; before, their checksums differed
     - a missing file: ``Unable to open file``, exit 1; the file is replaced only after its cells and shapes read back equal

The four-state run takes about 6 minutes, most of it in Icarus's compilation
of the netlist. On the routed netlists the scan shift run takes about 8
minutes for the partition and 25 for the top, nearly all of it in Icarus's
simulation. With ``SCAN_SHIFT_SIM=verilator`` the top's run takes 3 minutes,
most of it in Verilator's build, and gives the same chain lengths and the
same failure on the broken aclk flop.
