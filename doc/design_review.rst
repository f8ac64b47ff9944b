Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
round of cases came later from a reading of the plan and the requirements.
Each finding below has a failing case, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 37 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Two updates of one bin 2 or 3 cycles apart: the second reads before the first is written, or on the same edge, and one count is lost.
     - Each bank operation compares its address with the three older ones in flight and takes the youngest match (4-input select).
     - bench ``hist`` (spacings 1, 2, 3) and ``workload`` (spacings 2 and 3)
   * - DR-02
     - serious
     - One stream owns all 15 placements and a bin saturates in about 75 s. A separate read then clear loses the updates between them.
     - Software read and read-and-clear are operations of the bank pipeline and use its forwarding.
     - bench ``hist``: read-and-clear of the peak bin at full rate
   * - DR-03
     - serious
     - Signed delay variation binned by its leading one puts -1 in the top bin, and zero has no bin.
     - Sign and log of the magnitude, with a bin for zero. Minimum, maximum and sum are signed.
     - bench ``hist``: +1, -1 and 0 bins
   * - DR-04
     - serious
     - With the station at the west edge, the 1.5 mm crossing follows the register and the 4.4 ns output delay fails by about 1.3 ns.
     - Station at the east edge, so ``cap_out`` is driven by a register. The top's registers are balanced to the partitions' insertion.
     - top-level timing of ``cap_out_*`` and ``pN_txo_*``; flat timing
   * - DR-05
     - serious
     - Core reset while a read waits in a partition: no response, RVALID never rises, the bus hangs.
     - The slave answers core-domain accesses with SLVERR from the cycle it sees the block flag; one already forwarded completes with SLVERR.
     - bench ``reset_core``
   * - DR-06
     - serious
     - A step of -150 us with signatures in flight gives latencies of -50 us.
     - 2-bit epoch in the ID; a mismatch is counted apart, kept out of the statistics and restarts the delay variation.
     - bench ``time``
   * - DR-07
     - serious
     - The south control group and the clock trunk would fill about 90% of the Metal2 and Metal4 tracks of a 40 um channel.
     - Cross-shaped spine with a 90 um vertical arm, AXI slave at its south end.
     - top global route with no overflow and its congestion map
   * - DR-08
     - minor
     - 157 inner-edge pins in a 60 um SRAM gap with 125 slots.
     - Gap of 90 um; 11-bit register-bus address.
     - partition pin placement and the floorplan check
   * - DR-09
     - minor
     - A 13-bit partition word address needs 128 KiB for four ports.
     - 11-bit word address, 8 KiB window per port.
     - bench ``regs``: walk of the map
   * - DR-10
     - minor
     - At 5 to 7 streams 512/STREAMS bins is not a power of two; stream 5 at STREAMS = 4 wraps into stream 1.
     - 512 >> ceil(log2 STREAMS) bins; a stream at or above STREAMS is an ID error.
     - bench ``errors``; elaboration at STREAMS 4 and 8
   * - DR-11
     - minor
     - Arrivals 5, 6, 7, 6 and 5, 7, 6 look alike to a checker that keeps only the expected number.
     - Per-stream window of 32 numbers, serial-number comparison, resync beyond the window.
     - bench ``errors``
   * - DR-12
     - minor
     - SRAM read margin is about 0.6 ns, not 0.9 ns.
     - Figure corrected; capture flops at the macro pins, SRAM clock early.
     - partition timing at the slow corner


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 37 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - A reset of one domain clears its request flops asynchronously while the other domain captures them, so a write lands with some bits cleared. An asynchronous core-reset flag in the AXI logic can accept a transfer that is never answered.
     - Both edges of each reset pin are synchronized in its own domain. The block flag is a register read by the other domain as a timed synchronous path, and the flip-flops clear only after it.
     - bench ``reset_axi`` and ``reset_core``; static timing of the flag paths
   * - SR-2
     - serious
     - A core access during core reset is never accepted, so the status read behind it cannot get onto the bus.
     - During core reset the slave answers core-domain accesses itself with SLVERR and forwards nothing.
     - bench ``reset_core``
   * - SR-3
     - serious
     - Reset clears flops but not the SRAM arrays, so bins start from power-up contents and disagree with the counts after a reset.
     - Both banks are cleared for 512 cycles after each core reset. HIST_READY shows the end, and RX and histogram accesses wait for it.
     - bench ``hist`` and ``reset_core``
   * - SR-4
     - serious
     - Four steps within one flight bring the 2-bit epoch back to its value, and a wrong latency is recorded.
     - A guard time after each step, longer than the longest link delay; a step within it waits as STEP_PENDING.
     - bench ``time``


The fix of SR-1 changes the plan, in which the AXI slave synchronized the
core reset itself with asynchronous assertion. The clocks are synchronous, so
the flag needs no synchronizer.

Review of the changes
---------------------

The change of the reset scheme (SR-1), the choice of 4 streams and the larger
partition were reviewed in the same way, from the requirements and the
specification only.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - serious
     - A request presented to the clk side when the core block flag rises, or a toggle handshake that the core reset clears on one side only, is carried out after the release without a new transfer.
     - None needed in the design: the bridge uses a level handshake, and the slave withdraws an uncaptured request on the edge at which it reads the flag. The specification now states both.
     - bench ``reset_core`` (a reset in each cycle of a read and of a write, register contents checked afterwards)
   * - CR-2
     - minor
     - A response that reaches the slave on the aclk edge at which the flag is first read: OKAY or SLVERR was not decided.
     - Decided by aclk edge: a response taken before the edge that first reads the flag completes as answered, later ones with SLVERR; SLVERR reads return 0.
     - bench ``reset_core``
   * - CR-3
     - minor
     - RVALID and BVALID stay high for up to three aclk edges after ``s_axi_aresetn`` falls, because the AXI reset asserts synchronously; the AXI protocol wants them low during reset.
     - Fixed: the reset pin gates every READY and VALID output of the slave, so they fall in the cycle in which the pin falls.
     - bench, a check in every run that no READY or VALID output is 1 while ``s_axi_aresetn`` is low; ``reset_axi`` and ``reset_both`` sweep the reset over every cycle of a transfer
   * - CR-4
     - minor
     - A 1PPS that is already high at the core reset release is captured as an edge, so the first capture is up to a second off and disturbs rate discipline.
     - The specification now states that this first capture is false and that software discards it. A hardware fix (a level high at the release is no edge) is not made.
     - bench ``time`` (a 1PPS high at the release is captured once)
   * - CR-5
     - minor
     - A signature sent before a core reset and received after it matches the restarted epoch and gives a wrong latency.
     - ``RX_EN`` is 0 after reset, and the specification now requires software to set it only once the longest link delay has passed since the release.
     - specification, section Resets; no bench run
   * - CR-6
     - serious
     - The specification had no floorplan, clocking, power or port budget sections.
     - Added, with the sizes derived from the measured synthesis.
     - the floorplan check in CI
   * - CR-7
     - minor
     - The top height of about 2,115 um did not follow from the partition height.
     - Derived in the specification from the partition height, the spine and the ring. With the ring widened to 40 um for routing it is 2 x 967.68 + 170 + 2 x 40 = 2,185.36 um, which the top's flow configuration computes the same way.
     - top floorplan

Review of the closure changes
-----------------------------

The changes that closure made to the clock structure and to the routed flow
(mirrored arm buffers, TopMetal1 left to clock nets that drive only buffers,
the balance of the top's registers, the ECO round and its eco variant, the
stricter antenna deck, and later the trunk as the only clock net in global
routing with the hold repair into the partitions) were reviewed in the same
way, from the requirements, the plan, the changes and their run record only. Here δ is how much later the
top's clk registers are clocked than the partitions' mean insertion.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CC-1
     - serious
     - The hold of the TX and RX inputs moves one for one with δ at the fast corner, and the flow aims at δ = 0. Run clean-1 had δ = 0.049 ns and TX hold +0.015 ns, so at the flow's own target TX hold would be about -0.034 ns and RX about -0.026 ns. The margin comes from an estimate error, not from the design.
     - Fixed by the top's ECO round rather than by the balance: it repairs the paths into the partitions against a hold uncertainty of 0.25 ns at their clock pins (CC-14), which no longer depends on δ.
     - flat hold by class at both corners, run clean-3
   * - CC-2
     - serious
     - The top's ECO round times against the partition's Liberty view, which read TX and RX hold about 0.1 ns better than flat timing, so in trial h2 it had nothing to change while flat hold was -0.017 ns.
     - Fixed with CC-14: the round's own session puts the flat gap on the partitions' clock pins as hold uncertainty.
     - flat timing after the round, run clean-3
   * - CC-3
     - minor
     - The partition's input budgets (TX 3.7 ns, RX 3.3 ns, capture 4.8 ns, control 3.0 ns) leave the top 0.4 ns for its port buffer and wire at δ = 0; at δ = 0.231 ns the top gets 0.169 ns. Flat setup has +0.283 ns, so nothing fails.
     - None yet; flat setup by class shows the margin.
     - flat timing, run clean-2
   * - CC-4
     - minor
     - Signals may use TopMetal1 again in the detailed router's session, so a net rerouted by the antenna repair after detailed routing, or by the top's ECO round, can take TopMetal1 over a partition, as the jumper on ``scan_in[1]`` did.
     - Fixed for the global routes of those reroutes: each global route and antenna repair now stops signals at Metal5 and restores the block's range afterwards (CC-12). The detailed router itself may still leave a guide for TopMetal1.
     - a session that prints the signal range before, inside and after a wrapped call (Metal2 to TopMetal1, Metal2 to Metal5, Metal2 to TopMetal1); no own check for signal wires on TopMetal1 is written
   * - CC-5
     - minor
     - The run record named no figure of the final flow, since trial h2 still had the balance after global routing.
     - Fixed: the record now gives run clean-2.
     - run clean-2
   * - CC-6
     - minor
     - With ``FHLT_PORT_STAGE=4_cts`` for an early start of the top, the balance opened the partition's eco variant, which has no tree database.
     - Fixed: the variant follows the stage.
     - a dry make of the top's tree stage
   * - CC-7
     - minor
     - The ECO stamps depended only on the routed database, so a changed ECO script, or a new partition under a built top, left an old eco variant in place.
     - Fixed: the stamps depend on the ECO script, the antenna script, and for the top on the partition's eco database.
     - ``make -n signoff`` after touching ``flow/scripts/eco.tcl``
   * - CC-8
     - minor
     - When the top's ECO round failed, ``make signoff`` returned while the partition's sign-off run still ran in the background.
     - Fixed: it waits for that run first.
     - Makefile
   * - CC-9
     - minor
     - The aclk registers are balanced to the top's clk registers as estimated after the tree. In clean-1 they are 0.211 ns (slow) and 0.130 ns (fast) earlier than the clk registers they exchange data with.
     - Open. No crossing path fails; a balance on the sign-off extraction would match them.
     - crossing slacks in the top's sign-off, run clean-2
   * - CC-10
     - minor
     - The run record held that the port links from the partitions into the top had room for a later δ. In trial h2 their hold fell from +0.164 to +0.096 ns while δ fell, so the class follows the spread of the top's registers, not their mean.
     - Fixed: the argument is taken out of the record.
     - run record, trial h2

   * - CC-11
     - minor
     - During global routing only the trunk is meant to be a clock net, but the ``s_axi_aclk`` port net stays one, because the aclk clock starts at the port, so the router keeps it on Metal5 and TopMetal1. If the tree builder put the aclk root buffer north of the pin, that net could take the TopMetal1 column beside ``htree_root`` and ``clk_arm1``, the fault of run clean-2 with another net.
     - Decided, kept as a clock net: the router takes a net for a clock net when the timing graph's clock reaches it, and aclk is defined on the port itself, so no disabled arc behind the port changes that; typing it as a signal would need the clock removed during the call, and with it every constraint that names it. In run clean-3 the net runs 177 um on TopMetal1 at the south edge (x = 1,572 um) to the root buffer, away from the trunk, and every arm net is on TopMetal1 in the share that the H-tree layer check asks.
     - ``scripts/htree_layers.py`` on the layout after the ECO round, in every ``make signoff``
   * - CC-12
     - minor
     - The detailed router's session opens the signal range to TopMetal1 and the database keeps it, so the antenna repair after detailed routing and the ECO round routed the other clock trees, typed as signals, with TopMetal1 open.
     - Fixed: every wrapped call stops signals at Metal5 and restores the range.
     - range printed before, inside and after a wrapped call; trial t5c
   * - CC-13
     - minor
     - The trunk is held from timing repair at global routing, before detailed routing and in the ECO round, but not in the tree stage, whose repair could still put a buffer on a trunk net.
     - Fixed: ``flow/scripts/core_post_cts.tcl`` sources ``flow/scripts/trunk_clocks.tcl`` ahead of the tree stage's repair, so the trunk's nets and buffers are dont_touch during that repair too.
     - tap report (an added buffer shows in the tap spread) and ``scripts/htree_layers.py``, run clean-4
   * - CC-14
     - serious
     - With the clk_core tree routed on Metal2 to Metal5 the top's clk registers came 0.05 ns later at the slow corner, and flat timing failed on the TX and RX inputs at the fast corner (trial t5: -0.048 and -0.035 ns), while the top's own view through the partition's timing model read +0.089 ns.
     - Fixed in release 1.0 by a hold uncertainty of 0.25 ns at the partitions' clock pins in the top's ECO round (trial t5c: 123 hold buffers, TX +0.163 and RX +0.158 ns flat); replaced in release 1.1 by models that read hold into the partitions at or below flat timing (CC-15), and the round repairs against the SDC's 0.05 ns.
     - flat hold by class, run clean-3
   * - CC-15
     - serious
     - The partition's timing model read the hold of the paths into it better than flat timing (trial t5: +0.089 against -0.048 ns on the TX inputs), and its setup too. Term by term on clean-3's layouts (trial m1, ``u_port3/rst_n`` and ``u_port1/rxi_data[9]`` at the slow corner): ``write_timing_model`` leaves the SDC's 5% OCV derates out of the model (the same file comes out with and without them), and a check is not derated at the top, so a check lost 5% of the inner clock insertion and of the inner data path (the recovery check of ``rst_n``: 1.830 ns in the model, 2.067 ns from the derated paths); and each check is one value, characterised at an ideal input transition, where the top gives up to 0.3 ns (0.9 ns on ``input701``, a ``buf_1`` that drives 0.17 pF). The driving cell (left out since 1.0) and the fast model (written with the fast libraries alone) were ruled out.
     - Fixed in ``flow/scripts/write_views.tcl``: each check is written again as the tool's value plus the difference that the derates make on the session's own paths (the formula without derates gives the tool's value, 0.0000 ns apart, or the view is not written), and the models are written at the transitions that the top gives the pins (context constraints from ``scripts/port_context.py``). The top's own model gets the same derated checks. Checks into a partition now read at or below flat timing; hold out of a partition reads later through the model's lumped clock pin, a named gap (integration notes, Timing models against flat timing).
     - ``make model-timing``: ``doc/generated/model_against_flat.rst``, run clean-4
   * - CC-16
     - serious
     - Flat timing left 256 SRAM outputs and the inside of the 181 nets across a partition's edge without parasitics, the clock stubs among them: read one SPEF a level (the partition's with ``-path``), a net across the edge has a network on each side and the timer joins neither, so the driver saw only its side and the loads beyond the pin had no wire. The antenna diodes, which the netlists leave out, dropped out of their nets' networks too (26,725 reader warnings a session). On clean-3's layouts, joined, the fast-corner hold of the TX inputs, RX inputs and port links read 12, 65 and 100 ps better, and that of the pass-through stations 40 ps worse (+0.148 against +0.188 ns).
     - Fixed: ``scripts/flat_spef.py`` writes one SPEF of the whole core in which each such net is one network joined at the partition's pin, and the diodes are nodes with their pin capacitance; ``scripts/flat_timing.tcl`` reads it and fails when a driver with a load has no parasitics or a driver has them in part. The 256 SRAM outputs are the B port's, on no net.
     - ``ANNOTATION`` lines of every flat session; fails on a SPEF with one net removed (own checks record)
   * - CC-17
     - minor
     - The GDS files carried the date of their writing, so no two builds gave the same checksum in the views' manifest.
     - Fixed: the ECO round writes each level's final GDS again without dates (``scripts/gds_no_date.py``, which compares cells and shapes of the two files before it replaces one).
     - the partition GDS of clean-2's and clean-3's builds, written again, have one checksum; run clean-4's manifest
   * - CC-18
     - minor
     - The context of the partition's models (the top's transitions at its pins) was first one value a clock edge, the copies' mean. The top built on those models (trial d1) gave ``u_port3/clk`` 0.025 ns more at the fast corner than the context, and the 15 ps band of the context check failed, as it should.
     - Fixed: the context gives each clock edge a range (the copies' smallest less 15% to their largest plus 15%) and each data group its largest plus 35%, and only widens when renewed; a check takes the early clock at the smallest and the late clock at the largest, so it stays pessimistic within the range, and flat timing with the models fails when a pin is outside it. The context was renewed from trial d1's top, and again from trial d3's, whose ``u_port2/scan_in[1]`` came at 1.11 ns against 1.05 ns (slow corner), a miss of the check.
     - ``CONTEXT`` lines of ``make model-timing``, run clean-4
   * - CC-19
     - minor
     - The top's clk registers sit after the partitions' mean insertion (0.165 ns at the slow corner in clean-3), over the plan's 50 ps; release 1.0 kept the offset on flat timing that lacked the parasitics of the nets across the partitions' edges.
     - Read again with every net's parasitics on the rebuilt top (trial d4, 0.141 ns slow and 0.006 ns fast): the worst hold class at the fast corner is scan inside the partitions (+0.062 ns), which the offset does not move, and the classes it moves keep room (port links +0.248 ns, time bus +0.227 ns hold at the fast corner; +3.169 ns setup into the partitions at the slow corner). No run shows a better balance, so the offset stays.
     - tap report and flat hold by class, run clean-4

Release 1.2 change request
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 37 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CC-20
     - serious
     - Software takes a stream's mean latency as LAT_SUM / LAT_COUNT, and in release 1.1 the count and the sum are read in different cycles, so under traffic they can come from different updates. On the release 1.1 RTL the bench's ``pair_off`` run took count and sum from different updates in 25 of 36 sequences, and ``pair`` failed (38 of 48 sequences returned a sum that belongs to no state of the count that was read, for example ``COUNT 537 read with SUM 0000000100012e4e``).
     - STATS_PAIR (PORT_CTRL bit 3): a COUNT read loads the port's pair latch with the 64-bit sum of the same stream and kind, from the same cycle, and the SUM reads that follow return it. PORT_INFO bit 12 reads 1. Added in release 1.2 as an ECO on release 1.1's routed partition, with the top's layout as released.
     - bench ``pair`` and ``pair_off`` at both levels; ``frozen`` and ``equiv`` of the partition's release 1.2 sign-off

Cases that were worked and found no fault: the mirrored buffers' pins against
the TopMetal1 tracks (both columns under a track, 9.12 um apart), the arm's
Metal2 and Metal4 capacity with signals stopped at Metal5 (about 262 tracks
for some 150 control wires), the antenna repair at the global-route stage,
the use of the eco variant in sign-off, the views, the top's merge and the own
checks, and the port setup budgets with δ. For the trunk-only clock routing:
the refresh of the clock network by a virtual clock, the error paths of the
wrapped calls (types and arcs are restored before an error is passed on),
sourcing the file twice, nested calls, the incremental global route, the
repairs in all three sessions, timing-driven routing options (none are set),
the names of the trunk and of the repair's cells, and the written database
and constraints, which keep neither the disabled arcs nor the dont_touch
marks.
