fhlt_port: routing to GDS and the sign-off corners
==================================================

Runs ``port-route-2`` and ``port-route-3``, both from the tree of
``port-cts-3``, each with global routing, detailed routing, antenna repair,
fill cells and the GDS.

Cause
-----

``port-route-2`` routed clean and met setup by 0.31 ns in the flow's own
final report, but the sign-off run on it missed by 0.024 ns::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.024008 ns (at least 0), u_regs/stats_addr[5]$_DFFE_PN0P_/Q to u_tx/u_scheduler/seq_value[27]$_DFFE_PN0P_/D; 2 of 10788 endpoints miss, by 0.0309 ns in all
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_out[0]

The flow estimates and extracts with the platform's nominal RC, and the
extraction has no via resistance. Sign-off times the slow corner with 12%
more capacitance and with the kit's via resistances. On the failing path,
which crosses from the register block to the TX scheduler through several
small gates with long loads, the same database gave::

   nominal SPEF:   u_regs/_2837_/Y (sg13g2_nand2b_1)  0.935 ns   slack  0.342 (MET)
   sign-off SPEF:  u_regs/_2837_/Y (sg13g2_nand2b_1)  1.016 ns   slack -0.024 (VIOLATED)

The two scan ports come from the order of the flow. Ports are buffered at
the floorplan, before the chains are stitched, so the first flop of chain 1
hangs on ``scan_in[1]`` and the last flop of chain 0 drives ``scan_out[0]``
together with its functional load.

Fix
---

The partition's estimates now use one RC set per corner
(``LAYER_PARASITICS_FILE``): the platform's resistance, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.
Before global routing, each signal port whose net meets anything but a
buffer gets an ``sg13g2_buf_2`` of its own (``scan_in[1]``, ``scan_out[0]``
and ``scan_out[1]``). ``port-route-3`` restarts at global routing with both.
Repair at global routing then started from a worst slack of -0.782 ns and
ended at +0.001 ns with 29 gates sized up and 21 buffers added.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-2
     - port-route-3
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route markers at the end
     - 0
     - 0
   * - Antenna repair at global routing
     - 57 violations, 31 jumpers, 28 diodes
     - 62 violations, 29 jumpers, 41 diodes
   * - Antenna rounds after detailed routing
     - 3, one diode each
     - 1, 6 diodes
   * - Antenna violations at the end
     - 0
     - 0
   * - Standard cells (without fill) / area (um2)
     - 28,388 / 660,320
     - 28,396 / 660,394
   * - Utilization with the SRAMs
     - 68.1%
     - 68.1%
   * - Fill cells
     - 45,985
     - 45,958
   * - Setup WNS slow, flow's nominal extraction (ns)
     - +0.308
     - +0.361
   * - Setup WNS slow, sign-off (ns)
     - -0.024
     - +0.275
   * - Hold WNS fast, sign-off (ns)
     - +0.032
     - +0.030
   * - Sign-off checks failed
     - slack, electrical, structure, rtl, record
     - record
   * - Elapsed: global / detailed route / final report (s)
     - 174 / 1,606 / 115
     - 210 / 1,190 / 110

The flow's final report of ``port-route-2`` also counted two fanout
violations (``place12131/X`` and ``u_stats/fanout13257/X``, 9 loads
each), where repair had put a diode on a net that already drove 8 cells.
Sign-off counts diodes as capacitance and not as fanout, and
``port-route-3`` has none.

The sign-off run on ``port-route-3`` passed every check but ``record``,
which wants the run's row in ``runs/signoff.csv``. From its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack func, slow / typical / fast (ns)
     - 0.275 / 1.706 / 2.207
   * - Hold slack func, slow / typical / fast (ns)
     - 0.191 / 0.104 / 0.030
   * - Mean clock arrival at the registers, slow / typical / fast (ns)
     - 1.998 / 1.266 / 0.863
   * - Clock skew / port skew (ns)
     - 0.303 / 0.205
   * - Clock-pin slew, typical (ps)
     - 52
   * - Power (mW), of which clock
     - 44.75, 22.06
   * - Static IR drop
     - 0.084%

In ``port-route-2`` the structure and rtl checks had also failed (the unread
``test_mode`` input and the reset's ``sync`` entry in the design file). Both
passed in the later run without a change to the layout, after edits to the
configuration outside this flow.

