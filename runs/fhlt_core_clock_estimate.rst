fhlt_core: clock wire estimate
==============================

Runs ``core-3`` and ``core-4``, from the clock tree to global routing, judged
with ``scripts/tap_report.tcl`` on the clock-tree and the global-route
databases.

In ``core-3`` the clock arrivals moved a good deal between the two stages.
The taps came out 0.2 ns earlier after global routing than at the placement
estimate, against which the chains below the spine centre had been set::

   Clock taps at slow (ns)          4_cts      5_1_grt
     u_port0 late                   1.248        1.038

The placement estimate takes the platform's clock wire (2.49 ohm/um) for
every clock net, while the trunk runs on TopMetal1 and Metal5 (0.68 ohm/um
for Metal5). The spine's share of the tap arrival shrank, and the chains,
short nets between small buffers, stayed as they were. After global routing
the top's registers arrived 0.13 ns before the partitions' at the slow corner
and 0.20 ns before at the fast corner, and the AXI4-Lite registers 0.36 ns
after the top's clk registers.

The partition figures here come from the partition's clock-tree database, and
still count its SDC's port driver, which the report later leaves out. The
comparison between the two runs is on the same terms.

Fix for ``core-4``: the H-tree script sets ``set_wire_rc -clock -layer
Metal5``, so that the tree builder, the balance and the repairs up to global
routing estimate clock wires on the layer that the upper clock nets use.

.. list-table::
   :header-rows: 1

   * - Figure at global routing, slow / fast (ns)
     - core-3
     - core-4
   * - Tap arrival, late, u_port0
     - 1.038 / 0.474
     - 1.035 / 0.472
   * - Top clk mean less partition mean
     - -0.130 / -0.200
     - +0.118 / -0.090
   * - Top aclk mean less top clk mean
     - +0.359 / +0.119
     - +0.025 / -0.024
   * - Flat skew
     - 0.526 / 0.385
     - 0.368 / 0.274
