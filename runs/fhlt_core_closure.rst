Closure: H-tree layers, clock balance, strict antennas and the ECO round
========================================================================

Run clean-1 signed off both levels, but ``make signoff`` failed on the H-tree
layer check, and three weaker points stood: the top's clk registers about
0.22 ns after the partitions' mean insertion, one net over 200 on the stricter
antenna deck, and no ECO round on the routed levels. This record covers the
trials that found the causes and the run that took the fixes from a fresh
clone (run clean-2).

The trials rebuilt the top from its clock tree on a copy of run clean-1's
build, with 4 threads: h1 and h2 on clean-1's partition, b2, h3 and h4 on
that partition after its ECO round (one diode). They are named h1 to h4 and
b2 below.

H-tree arm off TopMetal1
------------------------

In clean-1 the arm nets ``clk_arm1`` and ``clk_arm4`` had 70.0% and 58.6% of
their length on TopMetal1. Their routes and what lay around them in the final
DEF showed two things.

- Each arm buffer (``sg13g2_buf_16``, 12 um wide) is placed with the same
  orientation, so its output is at the west end of the cell and the next
  buffer's input 8.6 um further east. Every arm net therefore ran up one
  7.2 um global-routing column and jogged across on Metal5 into the next one
  near its load.
- TopMetal1 over the arm's pins was taken by the s_axi_aclk and clk_core trees
  (clock nets that drive only buffers get Metal5 and TopMetal1, as the trunk
  does) and by a few signals, for example ``clknet_1_1_0_s_axi_aclk`` on
  x = 1,565.54 um and ``net954`` on x = 1,570.10 um beside ``htree_arm1``.

Trial h1 stopped signals at Metal5 in global routing. Setting the other clock
nets to signals as well had no effect, since the global router marks every
net of the clock network as a clock again when it starts. The trial also
met two tool faults on the way, both fixed in the flow:

- ``DRT-0155 Guide in net scan_in[1] uses layer TopMetal1 (12) that is
  outside the allowed routing range [Metal2 (4), Metal5 (10)]``: the detailed
  router takes its top layer from the signal range, so the range is set back
  to TopMetal1 before detailed routing.
- The antenna repair before detailed routing put a TopMetal1 jumper on
  ``scan_in[1]`` across ``u_port2``, over its VSS strap, and the detailed
  router ended with six shorts there. That repair now uses diodes only
  (``repair_antennas -diode_only``).

h1 gave ``clk_arm1`` 71.7% and ``clk_arm3`` 86.9% on TopMetal1. The global
route guides of ``clk_arm1`` held Metal4 from y = 201.6 to 280.8 um, so the
cause was in global routing. The router counts TopMetal1 by its line-to-via
pitch of 3.21 um (``GRT-0088``), so a 7.2 um column has two tracks, and one
after the common 30% adjustment. Any other clock net in the column pushed the
arm net down.

Trial h2 mirrors every second arm buffer, so that each arm net runs straight
up from an output to the next input in one column, and gives TopMetal1 its
full capacity in global routing. The H-tree check then passed:

.. list-table::
   :header-rows: 1

   * - Net
     - clean-1
     - h1
     - h2
   * - ``clk_arm1``
     - 70.0%
     - 71.7%
     - 99.5%
   * - ``clk_arm2``
     - 97.3%
     - 97.3%
     - 99.7%
   * - ``clk_arm3``
     - 95.1%
     - 86.9%
     - 98.3%
   * - ``clk_arm4``
     - 58.6%
     - 96.5%
     - 99.7%
   * - ``clk_spine``, ``clk_west_half``, ``clk_east_half`` (Metal5)
     - 91.8 to 100%
     - 99.6 to 100%
     - 99.6 to 100%

With signals stopped at Metal5, the top's TopMetal1 carries clock nets only,
apart from nets that the antenna repair after detailed routing reroutes.

The fix does not hold in every build. In run clean-2 (below) ``clk_arm4`` has
64.4% on TopMetal1 and 94 um of Metal4 at its south end, and in trial h3,
with the top's own clk driver moved 100 um west of the arm, 85.6%. In both
the clk_core tree took the TopMetal1 track next to the arm column: at
x = 1,570.10 um in clean-2, and at 1,567.82 um beside the column's track at
1,570.10 um in h3. TopMetal1 is 1.64 um wide with 1.64 um spacing on tracks
2.28 um apart, so a wire on the neighbouring track leaves no room for the
arm net's wire or its TopVia1 pad (1.5 um on TopMetal1). Moving the driver
did not move that net, since the tree builder puts the clk_core tree's root
near the middle of its sinks, which is the arm. The clk_core and s_axi_aclk
trees' nets that drive only buffers are confined to Metal5 and TopMetal1 like
the trunk, and the router has no layer range of its own for a net. Trial h4 kept every other cell out
of the two trunk columns between the arm buffers (placement blockages
18.6 um wide); ``clk_arm4`` then had only 25.4% on TopMetal1, since eight
nets of the clk_core tree still crossed the columns on TopMetal1 near the
centre. The
fix that held is in the next section.

Only the trunk as a clock net in global routing
-----------------------------------------------

The router has no layer range of its own for a net, but it takes its clock
nets from the timing graph at every call (every net that a clock reaches is
typed CLOCK) and keeps the type that the tree builder stored. A constant at
the clk_core root did not change that: the router still found 337 clock
nets, because the graph's clock network is kept until a clock changes.
``flow/scripts/trunk_clocks.tcl`` now wraps each global route and antenna
repair at the top. For the call, the arcs of ``htree_core`` and of the aclk
root buffer are disabled, a virtual clock is made and deleted to renew the
clock network, and every clock net off the trunk is typed as a signal. On
clean-2's tree stage the router then found 11 clock nets (the ten trunk nets
and the ``s_axi_aclk`` port net), and TopMetal1 held 190 units of demand in
place of 1,186.

Trial t5 routed clean-2's placed top and tree again with that change, in two
routes. In the first, every arm net was on TopMetal1 (98.3 to 99.7%), but
``clk_spine`` came out 34 um long: the repair at global routing had put a
rebuffer cell ahead of each middle buffer, which delayed every partition's
clock, and the hold repair then added 72 buffers on the TX inputs. The
trunk's nets and buffers are now dont_touch while a repair runs (only then,
since the antenna repair may still need a diode on them), and the second
route had them so. The design review of this change (CC-11 to CC-14) also
found that the detailed router's session leaves the signal range open to
TopMetal1 in the database, so each wrapped call now stops signals at Metal5
and restores the range afterwards.

With the clk_core tree on Metal2 to Metal5 in place of TopMetal1, the top's
clk registers came 0.05 ns later at the slow corner, and flat timing failed
on the TX and RX inputs at the fast corner (-0.048 and -0.035 ns after t5's
second route and its ECO round). The top's ECO round read the same TX paths at
+0.089 ns through the partition's timing model, so it had nothing to repair.
The gap, 0.14 ns, is between the model's hold checks and the flat netlist.
``eco.tcl`` can now set a hold uncertainty at the partitions' clock pins for
its own session (``ECO_PARTITION_HOLD_UNCERTAINTY``), and the top's round uses
0.25 ns: the SDC's 0.05 ns and 0.2 ns for the gap. The written constraints
keep the SDC's value.

Trial t5c had both changes (top from clean-2's tree stage, 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - clean-2
     - t5, second route
     - t5c
   * - ``clk_arm1`` to ``clk_arm4`` on TopMetal1
     - 98.3 to 99.5%, 64.4%
     - 98.3 to 99.7%
     - 98.3 to 99.7%
   * - Spine nets on Metal5
     - 95.9 to 100%
     - 94.2 to 100% (61.8% in the first route, ``clk_spine`` cut by a rebuffer)
     - 94.2 to 100%
   * - Tap spread, slow / fast
     - 3 / 3 ps
     - 22 / 17 ps
     - 22 / 17 ps
   * - Top clk registers after the partitions' mean, slow / fast
     - 0.113 / 0.010 ns
     - 0.165 / 0.017 ns
     - 0.165 / 0.017 ns
   * - Hold buffers added by the top's ECO round
     - none
     - none
     - 123
   * - Flat hold, TX / RX inputs, fast
     - +0.014 / +0.027 ns
     - -0.048 / -0.035 ns
     - +0.163 / +0.158 ns
   * - Flat setup, func, slow
     - +0.385 ns
     - +0.385 ns
     - +0.385 ns

The tap spread grew to 22 ps because the trunk's spine now has 22 um of
TopMetal1 and 23 um of Metal4 on ``clk_spine``, still under the 150 ps limit.
The committed top views are t5c's.

Clock balance of the top's registers
------------------------------------

The top balances its clk registers against the partitions' mean insertion
after the tree, on placement estimates whose clock wires are Metal5. In
clean-1 the top's clk registers came out 0.210 to 0.231 ns after the
partitions' mean at the slow corner and 0.049 to 0.059 ns at the fast one
(tap report). Below, δ is that offset, the top's clk registers against the
partitions' mean.

Trial h2 also balanced again after global routing, on global-route
parasitics, by taking buffers out of the delay chains and trying the sizes of
one chain buffer. On global routes it reached 2.726 ns against 2.717 ns for
clk and 2.758 ns for aclk. Sign-off's extraction of the routed trial then gave
other figures, and flat timing failed:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - clean-1
     - h2
   * - top clk mean, slow / fast
     - 2.936 / 1.282
     - 2.814 / 1.227
   * - top aclk mean, slow / fast
     - 2.725 / 1.152
     - 2.563 / 1.079
   * - partitions' mean, slow / fast
     - 2.705 to 2.726 / 1.223 to 1.233
     - 2.686 to 2.700 / 1.206 to 1.215
   * - flat hold, TX inputs, fast
     - +0.015
     - -0.017
   * - flat hold, RX inputs, fast
     - +0.023
     - -0.008
   * - flat hold, port links, fast
     - +0.164
     - +0.096

Two findings follow. The global-route estimate was off by +0.088 ns (clk) and
-0.195 ns (aclk) against the extraction, so a balance on global routes cannot
hold 50 ps. And the TX and RX inputs are the worst hold class, and they lose
hold almost one for one with the top's offset at the fast corner, since their
input delays count from the top registers' mean arrival while their capture
flops are in the partitions. A later top mean leaves them more margin. The port
links from the partitions into the top did not gain when δ fell in h2 (their
hold went from +0.164 to +0.096 ns), so they follow the spread of the top's
registers rather than their mean. The flow therefore keeps the balance after the tree alone,
whose offset gave clean-1's margins, and the post-route balance was dropped.
The offset of the final run is in the results below.

Trial b2 then went the other way: the balance after the tree aimed 0.1 ns
after the partitions' mean (a copy of the hook outside the repository, top
rebuilt from its tree on the partition after its ECO round). Sign-off's
extraction and flat timing gave:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - h2
     - clean-1
     - b2
   * - δ, slow / fast (``u_port0``)
     - 0.114 / 0.012
     - 0.210 / 0.049
     - 0.323 / 0.099
   * - flat hold, TX inputs, fast
     - -0.017
     - +0.015
     - +0.023
   * - flat hold, RX inputs, fast
     - -0.008
     - +0.023
     - +0.033
   * - flat hold, port links, fast
     - +0.096
     - +0.164
     - +0.135
   * - flat hold, scan, fast
     - +0.059
     - +0.065
     - +0.064
   * - flat setup, worst (func, slow)
     - +0.319
     - +0.283
     - +0.376

A later top mean leaves the worst class, the TX inputs, more margin without
costing setup, and no class falls below it. The gain flattens out, since the
worst TX endpoint moves to another partition. An offset of its own in the
balance target is the next step, and it needs a full run of its own; the run
below keeps the balance of clean-1.

Stricter antenna deck
---------------------

The marker of clean-1 is inside the partition, not in the top: two gates of
``u_regs/_2750_`` in ``fhlt_port`` at (461.9, 318.6) and (461.9, 320.4) um,
with a cumulative ratio of 200.28 up to Metal4 (147.5 of it on Metal3) and no
diode counted. ``scripts/antenna_strict.sh`` now runs the deck, and the
partition's ECO round puts a diode on that net beside ``u_regs/_5503_/B1``. On
clean-1's partition (a test on a copy of its build) the round added that one
cell, rerouted one net with no DRC violation, and the deck then marked
nothing.

ECO round
---------

``flow/scripts/eco.tcl`` reads a routed level with signoff's extraction of
it, repairs what is left and routes incrementally, and writes the level's eco
variant, which sign-off reads. On copies of clean-1's build:

.. list-table::
   :header-rows: 1

   * - Level and input
     - Result
     - Time
   * - partition, with the strict deck's report
     - one diode, one net rerouted, 0 DRC violations; flow report setup
       +0.681 to +0.682 ns, hold +0.0222 to +0.0211 ns
     - 501 s
   * - partition, without it
     - ``ECO: nothing to change``, eco variant equal to the routed one
     - 134 s
   * - top (trial h2)
     - ``ECO: nothing to change``
     - 78 s

Run clean-2
-----------

Run clean-2 is ``make signoff RECORD=--record`` in a fresh clone at revision
bf65677, with ``PORT_THREADS=8 CORE_THREADS=8`` and its own ``build/``
folder. It ran uninterrupted in 158 minutes and exited with status 1,
from the H-tree layer check alone.

The partition came out as in the trials: the stricter deck marked the two
gates of ``u_regs/_2750_``, and the ECO round added ``eco_diode_1`` beside
``u_regs/_5503_/B1`` and rerouted that net with no DRC violation. The top's
round had nothing to change (setup +0.212 ns slow, hold +0.100 ns fast on
the flow's SDC and the sign-off extraction). Both sign-off runs passed and
wrote their figures into ``runs/signoff.csv``::

   SIGNOFF PASS fhlt_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fhlt_core: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - fhlt_port
     - fhlt_core
   * - Setup slack, worst mode and corner (ns)
     - +0.385
     - +0.431
   * - Hold slack, worst (ns)
     - +0.029
     - +0.090
   * - Placed cells
     - 28,482
     - 12,204 (126,132 with the partitions)
   * - Static IR drop (limit)
     - 0.061% (1.5%)
     - 0.332%, 3.98 mV (1.0%)
   * - Die area (goal)
     - 1,432,166 um2 (1,432,000 to 1,432,300)
     - 6,840,177 um2 (6,839,500 to 6,840,900)

The own checks, beside the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/four_state.sh``
     - ``FOUR-STATE PASS: no control output unknown over 600 cycles after reset``
   * - ``scripts/scan_shift.sh``
     - partition 5,332 of 5,332; top, all ten chains intact, 22,865 of 22,865
   * - ``scripts/check_floorplan.tcl``
     - ``check_floorplan: all targets met``
   * - ``scripts/tap_report.tcl``
     - ``PASS``; tap spread 3 ps at both corners; latest register 3.027 ns slow,
       1.366 ns fast; skew 0.271 ns in a partition and 0.326 ns flat (slow)
   * - ``scripts/hold_buffers.tcl``
     - partition 0.31%, top 0.02%
   * - ``scripts/tm2_spacing.py``
     - ``PASS``, 109 TopMetal2 shapes, none over 5 um wide
   * - ``scripts/flat_timing.tcl``
     - ``PASS``; func setup +0.385 ns, hold +0.014 ns; shift +3.271 / +0.014 ns
   * - ``scripts/antenna_strict.sh``
     - 0 gates marked in the partition's GDS (534 s) and in the top's (1,068 s)
   * - ``scripts/htree_layers.py``
     - ``clk_arm4 282 um, 64.4% on TopMetal1 (Metal2 1, Metal3 1, Metal4 94,
       Metal5 5, TopMetal1 182) FAIL``; the other arm nets 98.3 to 99.5%,
       the spine nets 95.9 to 100% on Metal5

Clock balance in clean-2, from the tap report (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - slow mean
     - fast mean
   * - top clk registers (1,438)
     - 2.826
     - 1.232
   * - top aclk registers (99)
     - 2.740
     - 1.155
   * - partitions (4 x 5,332)
     - 2.711 to 2.713
     - 1.220 to 1.223

δ is 0.113 ns slow and 0.010 ns fast, against 0.210 and 0.049 ns in clean-1.
The balance is clean-1's (five delay buffers on clk_core), and its estimate
ended 4 ps over the target against 48 ps in clean-1; the new trunk and
routing layers moved the rest. The
aclk registers are 0.027 ns after the partitions at the slow corner and
0.065 ns before them at the fast one.

The 20 worst flat hold endpoints are the same in both modes. At the fast
corner 19 are TX inputs and one an RX input, from +0.014 to +0.052 ns
(``HOLD_WORST`` lines of the func session, flip-flop suffixes left out)::

    1 +0.014 tx_input  u_port3/u_tx/stage1_data[56]/D
    2 +0.015 tx_input  u_port1/u_tx/stage1_data[56]/D
    3 +0.027 rx_input  u_port1/u_rx/word[23]/D
    4 +0.027 tx_input  u_port0/u_tx/stage1_data[56]/D
    5 +0.028 tx_input  u_port2/u_tx/stage1_data[56]/D
    6 +0.031 tx_input  u_port0/u_tx/stage1_data[16]/D
    7 +0.033 tx_input  u_port0/u_tx/stage1_data[25]/D
    8 +0.035 tx_input  u_port3/u_tx/stage1_data[43]/D
    9 +0.035 tx_input  u_port1/u_tx/stage1_data[43]/D
   10 +0.036 tx_input  u_port3/u_tx/stage1_data[57]/D
   11 +0.037 tx_input  u_port1/u_tx/stage1_data[57]/D
   12 +0.040 tx_input  u_port0/u_tx/stage1_data[38]/D
   13 +0.045 tx_input  u_port3/u_tx/stage1_data[47]/D
   14 +0.047 tx_input  u_port0/u_tx/stage1_data[43]/D
   15 +0.048 tx_input  u_port2/u_tx/stage1_data[43]/D
   16 +0.048 tx_input  u_port3/u_tx/stage1_data[24]/D
   17 +0.050 tx_input  u_port2/u_tx/stage1_data[57]/D
   18 +0.050 tx_input  u_port1/u_tx/stage1_data[19]/D
   19 +0.051 tx_input  u_port0/u_tx/stage1_data[57]/D
   20 +0.052 tx_input  u_port3/u_tx/stage1_data[19]/D

At the slow corner the 20 are 15 TX inputs, one RX input and four scan
paths, from +0.168 ns. Each class at its worst (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - TX inputs
     - +0.168
     - +0.014
     - +0.168
     - +0.014
   * - RX inputs
     - +0.191
     - +0.027
     - +0.191
     - +0.027
   * - scan
     - +0.257
     - +0.062
     - +0.257
     - +0.062
   * - other
     - +0.360
     - +0.103
     - +0.360
     - +0.103
   * - pass-through stations
     - +0.422
     - +0.128
     - +0.422
     - +0.128
   * - port links
     - +0.632
     - +0.194
     - +0.632
     - +0.194
   * - time bus
     - +0.772
     - +0.201
     - +0.772
     - +0.201

Every class passes in both modes at both corners. The TX inputs stay the
thin one (design review CC-1).

Not done in this run: a second clean call without ``RECORD`` to show that
the figures repeat, and the H-tree layers of ``clk_arm4``. Run clean-3 did
both (below).

Run clean-3
-----------

Run clean-3 is ``make signoff RUN_NAME=clean-3`` without ``RECORD`` in a
fresh clone at revision 12575fb, with the trunk-only clock routing, the top's
ECO round with its hold uncertainty and the views (record "Release 1.0").
Both sign-off runs pass the ``record`` check, so the figures of clean-2
repeat within 2% after those changes. The partition's final DEF is equal to
clean-2's byte for byte, and the top's final DEF to trial t5c's, so the flow
repeats from a clean checkout at a fixed thread count. Every own check
passes, the H-tree layers and flat timing included.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - clean-2
     - clean-3
   * - Top setup / hold, sign-off
     - +0.431 / +0.090 ns
     - +0.392 / +0.100 ns
   * - Flat setup / hold, func
     - +0.385 / +0.014 ns
     - +0.385 / +0.059 ns
   * - Flat hold, TX / RX inputs, fast
     - +0.014 / +0.027 ns
     - +0.163 / +0.158 ns
   * - ``clk_arm4`` on TopMetal1
     - 64.4%
     - 99.7%
   * - Top clk registers after the partitions' mean, slow / fast
     - 0.113 / 0.010 ns
     - 0.165 / 0.017 ns
   * - Hold buffers, top
     - 0.02%
     - 1.05%
   * - Static IR drop, top grid
     - 0.332%
     - 0.375%

The offset of the top's clk registers grew with the clk_core tree on lower
metals. It is kept: the paths that it moves have room in flat timing (at
least +3.031 ns of setup into the partitions from the top's registers, and
+0.144 ns of hold on the port links at the fast corner), and the TX and RX
inputs no longer depend on it.

Repeatability of the partition
------------------------------

A fresh clone at revision 0c80154 (run rep-1, ``make port-route`` with 8
threads, 28 minutes) gave a placed database, a final DEF and a final netlist
equal byte for byte to clean-1's. The flow repeats at a fixed thread count,
so clean-1's move from run port-route-3 came from how that run was stitched
from earlier stages.

Release 1.1: the top on the derated partition models
-----------------------------------------------------

The partition's models of release 1.1 carry the OCV derates in their checks
and are written at the transitions that the top gives the partition's pins
(design review CC-15, integration notes, Timing models against flat timing).
The top is built with those models from the floorplan on, so it was built
again four times on clean-3's partition (trials d1 to d4, 8 threads, each
from the floorplan to the ECO round's extraction in about 25 minutes):

- d1: the first context, one clock transition an edge (the copies' mean).
  Setup +0.237 ns on the sign-off extraction (``s_axi_aresetn`` to
  ``s_axi_arready``, a path without a register), hold +0.094 ns; the ECO
  round, now against the SDC's own 0.05 ns at the partitions' clock pins,
  found nothing to repair. The context check failed: ``u_port3/clk`` came
  0.025 ns over the context at the fast corner.
- d2: the context renewed from d1's top, each clock edge a range. Setup
  +0.014 ns, on a path inside the register fabric (``u_fabric/port[0]`` to
  ``u_fabric/done_rdata[10]``).
- d3: d2's top with the ECO round's new setup margin of 0.2 ns: one cell
  resized, +0.353 ns. The context check failed on ``u_port2/scan_in[1]``
  (1.11 ns at the slow corner, against 1.05 ns).
- d4: the context renewed from d3's top with wider margins (35% on data,
  15% on the clock) and only ever widened. Setup +0.357 ns, hold +0.088 ns
  at sign-off, 118 hold cells (0.99% of the top's cell area), tap spread
  14 ps slow; the ECO round found nothing to repair. The context check
  passed but for ``u_port0/port_id[0]``, a pin on a tie cell, 0.09 ps over,
  and now leaves tie-driven pins out. d4 wrote the committed views and the
  top's record, and run clean-4 repeats it from a fresh clone.

The hold uncertainty of 0.25 ns at the partitions' clock pins that the ECO
round of release 1.0 used is gone: with the derated models the checks into
the partitions read at or below flat timing, and flat hold by class passes at
both corners in both modes (TX inputs +0.154 ns and RX inputs +0.229 ns at
the fast corner in d4 with every net's parasitics; clean-3 read +0.163 and
+0.158 ns with 123 ECO hold cells, in flat timing that left the inner part of
the nets across the partitions' edges without parasitics).
