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

The four-state and scan shift runs take about 6 minutes each, most of it in
Icarus's compilation of the netlist.
