fhlt_core: rebuffer chains after global routing
===============================================

Runs ``core-4`` and ``core-5``, global routing from the same clock tree.

``core-4`` routed without overflow, but its setup repair on the global routes
left one path 0.42 ns short at the slow corner once the changed nets had been
routed again::

   Startpoint: u_regs/rate_request$_DFF_PN0_
   Endpoint: u_tod/frac_ahead[10]$_DFF_PN1_
                                    -0.42   slack (VIOLATED)

The path crosses the time-of-day adder, and 17 ``rebuffer`` cells of size 1
stand in a row on it, 0.12 to 0.25 ns each, 2.4 ns in all::

     1    0.01    0.10    0.25    7.30 ^ u_tod/rebuffer4838/X (sg13g2_buf_1)
     1    0.01    0.07    0.16    7.46 ^ u_tod/rebuffer4837/X (sg13g2_buf_1)
     ...
     1    0.01    0.07    0.14    9.53 ^ u_tod/rebuffer4822/X (sg13g2_buf_1)

These are the chains that ``place_repair.tcl`` already takes out at
placement; the repair at global routing builds them again.

Fix: a second repair ahead of detailed routing (``core_second_repair.tcl``):
it removes every rebuffer cell that drives only another one, routes globally,
repairs design rules and setup without new buffers, legalizes, routes
globally again and repairs antennas. Run as ``POST_GLOBAL_ROUTE_TCL`` in
``core-5``, it crashed on the first removal::

   Rebuffer chains: 28 cells removed
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

so it moved to ``PRE_DETAIL_ROUTE_TCL``, where the session has not used the
global router yet. There it removed the same 28 cells and ended with::

   worst slack max 0.01
   worst slack min 0.04
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, global-route estimate)
     - core-4, after global routing
     - core-5, after the second repair
   * - Setup WNS / TNS, slow (ns)
     - -0.42 / -0.42
     - +0.01 / 0
   * - Hold WNS (ns)
     - no violation
     - +0.04
   * - Rebuffer cells in chains
     - 28
     - 0
   * - Overflow
     - 0
     - 0
   * - Antenna violations after repair
     - 0 (48 jumpers, 6 diodes)
     - 0 (46 jumpers, 8 diodes)
