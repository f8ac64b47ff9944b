fhlt_port: global-route layer capacity
======================================

Runs ``port-grt-1`` and ``port-grt-2``, both from the tree of ``port-cts-3``
with one antenna diode on each of the 389 signal inputs.

``port-grt-1`` routed with the project's flat capacity adjustment of 0.3 on
Metal2 to Metal5 and ended without overflow, but with the lower layers far
busier than the upper ones::

   Metal2          179239         80934           45.15%             0 /  0 /  0
   Metal3          239394        120200           50.21%             0 /  0 /  0
   Metal4          179089         14710            8.21%             0 /  0 /  0
   Metal5          238175         35031           14.71%             0 /  0 /  0

Crowded Metal2 slows detailed routing, so ``port-grt-2`` tried 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. It moved wires up (Metal4 19.8%,
Metal5 20.4%) but overflowed by 4 and stopped with GRT-0116. All four
overflows lie in the 90 um gap between the SRAMs, where the inner-edge pins
(time bus, register bus, scan) climb to the logic on the vertical layers::

   violation type: Vertical congestion
   	comment: capacity:17 usage:18 overflow:1
   	bbox = (705.6000, 7.2000) - (712.8000, 14.4000) on Layer -

The gap needs the vertical capacity of Metal2, so the flat 0.3 stays and
detailed routing starts from ``port-grt-1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-grt-1
     - port-grt-2
   * - Overflow
     - 0
     - 4 (SRAM gap)
   * - Usage Metal2 / 3 / 4 / 5
     - 45 / 50 / 8 / 15%
     - 57 / 56 / 20 / 20%
   * - Setup WNS slow / fast (ns)
     - 0.015 / 2.324
     - not reached
   * - Hold WNS slow / fast (ns)
     - 0.205 / 0.027
     - not reached
   * - Antenna violations after repair
     - 0 (35 diodes, 31 jumpers)
     - not reached
