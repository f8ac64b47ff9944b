Fronthaul latency tester core: integration notes
================================================

``fhlt_core`` is a hard block of 3,130 x 2,185.36 um in IHP SG13G2, clocked
at 122.88 MHz with an AXI4-Lite register interface at 61.44 MHz. It holds
four copies of the partition ``fhlt_port`` around a cross-shaped spine. The
chip places it as one macro from the views that ``make views`` writes (GDS,
abstract LEF, Liberty, netlist, SPEF and the SDC of each mode).

Every figure names the run that made it. The figures are those of run
clean-4, the release run of release 1.1 (``make signoff`` in a fresh clone at
revision 8b1df39). Its layouts are equal to those of earlier runs: the
partition's final DEF to runs clean-2's and clean-3's, and the top's final
DEF to trial d4's, which wrote the committed views. A figure that clean-4 did
not measure names its own run.

Release 1.2
-----------

Release 1.2 adds the statistics pair (STATS_PAIR, PORT_CTRL bit 3) as an ECO
on release 1.1's routed partition. The partition's outline, pins and LEF and
the top's layout are those of release 1.1, so a chip that holds release 1.1
takes, for each level, the new Liberty, netlist, SPEF and GDS, and keeps its
floorplan and routing to the block. The views of each release are committed
in a folder of their own, ``views/release_1_1`` and ``views/release_1_2``,
and ``make pair-views`` builds release 1.2's in ``build/views_pair``. The
register change is in the interface specification, section Port registers.
Release 1.2's own sign-off, ECO and trials are in its run record, Release 1.2: the statistics-pair ECO.
Release 1.2 is not signed off, because the clean run did not repeat the
development build that wrote its views.

Release 1.3
-----------

Release 1.3 is an ECO on release 1.2's routed levels, signed off at
revision 136a697 by run clean-8, which rebuilt its views
(``views/release_1_3``) equal to the committed ones.
In the top, one gate makes STEP_PENDING of the time-of-day status (interface
specification, Top registers). In the partition, the SRAM clock buffer moves
onto the register tree (section Clocking). The partition's pins, LEF and
outline and the top's floorplan stay as they are, and the sign-off modes of
the top allow an offset between the two clock pins (section Clocking).
``make repair-views`` builds its views in ``build/views_repair``. Its ECO,
trials and status are in its run record, Release 1.3.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Source
   * - Die of ``fhlt_core``
     - 3,130 x 2,185.36 um
     - abstract LEF
   * - Partition ``fhlt_port``
     - 1,480 x 967.68 um
     - abstract LEF
   * - Vertical arm between the partition columns
     - 90 um
     - ``flow/fhlt_core/config.mk``
   * - Horizontal spine between the partition rows
     - 170 um
     - ``flow/fhlt_core/config.mk``
   * - Ring of standard-cell rows at the die edge
     - 40 um
     - ``flow/fhlt_core/config.mk``
   * - Partition utilization at the floorplan
     - 54.0%
     - run streams4
   * - Partition utilization, routed
     - 67.7%
     - run clean-1

The width is 2 x 1,480 + 90 + 2 x 40 um and the height 2 x 967.68 + 170 +
2 x 40 um. With the partitions' origins below, the channels and the ring
come out within 0.4 um of these values, and there are no other channels
between the partitions.

The outline was measured at the RTL freeze, and the die-area goals of both
levels hold it to a band narrower than one row or one site column. The RTL
is frozen as well. A later RTL change needs a reason from a report, a review
or a failing test, and gets a run record of its own.

.. list-table:: Partitions in the top (final DEF of clean-4)
   :header-rows: 1
   :widths: 16 30 20 34

   * - Instance
     - Origin (um)
     - Orientation
     - Place
   * - ``u_port0``
     - 40.32, 1,177.68
     - R0
     - north, west
   * - ``u_port1``
     - 1,610.40, 1,177.68
     - R0
     - north, east
   * - ``u_port2``
     - 40.32, 40.32
     - MX (DEF ``FS``)
     - south, west
   * - ``u_port3``
     - 1,610.40, 40.32
     - MX (DEF ``FS``)
     - south, east

Pins
----

Every signal pin of the top is on the die edge, and its supply pins are the
TopMetal2 straps. Both tables below are generated from the committed
abstract LEFs in ``views/`` and are regenerated with the command in their
first line. The pins of a level do not change with routing, and the top's LEF
of clean-2, clean-3 and clean-4 are equal.

.. include:: generated/fhlt_core_pins.rst

.. include:: generated/fhlt_port_pins.rst

Neighbours
----------

.. list-table:: Edges of fhlt_core
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Pins
     - Faces
   * - north
     - TX and RX of ports 0 and 1 (``p0_*``, ``p1_*``), each group above its partition
     - the CPRI links of ports 0 and 1
   * - south
     - TX and RX of ports 2 and 3 below their partitions, and within 40 um of the arm ``clk``, ``s_axi_aclk``, AXI4-Lite, ``irq``, ``rst_n``, ``pps_in``, ``scan_*`` and ``test_mode``
     - the CPRI links of ports 2 and 3, the clock source and the AXI4-Lite master
   * - west
     - ``cap_in_n_*`` level with ``u_port0``, ``cap_in_s_*`` level with ``u_port2``
     - the capture engine
   * - east
     - ``cap_out_n_*`` and ``cap_out_s_*``, at the heights of the inputs
     - the next stage of the capture stream

The south row is mirrored, so inside the top each partition has its TX and RX
edge toward the die edge and its inner edge toward the horizontal arm.

.. list-table:: Edges of each fhlt_port, in the partition's own orientation
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Pins
     - Faces
   * - north
     - ``txi_*``, ``txo_*``, ``rxi_*``
     - the ring and the die edge (north for ``u_port0`` and ``u_port1``, south for ``u_port2`` and ``u_port3``)
   * - south
     - ``clk``, ``rst_n``, ``port_id``, time bus, register bus, ``irq_port``, scan
     - the horizontal arm and its port link
   * - west
     - ``cap_in_*``
     - the die's west edge at ``u_port0`` and ``u_port2``, and the neighbour's east edge across the vertical arm at ``u_port1`` and ``u_port3``
   * - east
     - ``cap_out_*``
     - the neighbour's west edge across the vertical arm at ``u_port0`` and ``u_port2``, and the die's east edge at ``u_port1`` and ``u_port3``

Halos and routing over the block
--------------------------------

The top's abstract LEF obstructs Metal1 to TopMetal2 over the whole outline.
TopMetal2 is the last metal of the kit, so the chip cannot route over the
core and keeps its wires and its own grid around it. The core needs no halo
of its own toward the chip, because its pins sit on the die edge and its
40 um ring holds a port buffer and an antenna diode for each partition pin
that faces the die edge.

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Layers
   * - top
     - Signals on Metal2 to Metal5. TopMetal1 for the clock nets that drive only buffers, in practice the H-tree trunk (below). Supply on TopMetal2.
   * - partition
     - Signals on Metal2 to Metal5, its grid up to TopMetal1.

The top's limits (``signoff/fhlt_core.limits.toml``) allow signals up to
TopMetal1, and the flow stops them at Metal5 in every global route
(``flow/scripts/core_antennas.tcl``), so that TopMetal1 stays free for the
trunk. In the final DEF of clean-4 the nets with wires on TopMetal1 are the
trunk's four arm nets, the ``s_axi_aclk`` port net and one signal,
``bus_wdata[25]``, which the detailed router took there (its session opens
the signal range to TopMetal1); in clean-3 there was no signal.

Inside the top the partitions keep a halo of 4 um (``FHLT_MACRO_HALO`` in
``flow/fhlt_core/config.mk``). The partition's abstract LEF obstructs Metal1
to TopMetal1 over its outline, so the top crosses a partition on TopMetal2
only, and only with power.

Partition budgets
-----------------

The partition's budgets follow from the top's, with 0.4 ns for the port
buffer in the ring and up to 40 um of channel, of which 0.11 ns was measured
at placement (specification, Port budgets). They count from the mean clock
arrival at the registers, every minimum delay is 0, and the shift mode keeps
the same delays against its 20 ns clock (``constraints/fhlt_port_*.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 46

   * - Pins
     - Edge
     - Delay (ns)
     - From the top's budget
   * - ``txi_*``
     - north
     - input 3.7
     - ``p*_txi_*`` 3.3 + 0.4
   * - ``rxi_*``
     - north
     - input 3.3
     - ``p*_rxi_*`` 2.9 + 0.4
   * - ``txo_*``
     - north
     - output 3.3
     - ``p*_txo_*`` 2.9 + 0.4
   * - ``cap_in_*``
     - west
     - input 4.8
     - ``cap_in_*`` 4.4 + 0.4 at ``u_port0`` and ``u_port2``, and by 3.4 from the neighbour's station at ``u_port1`` and ``u_port3``
   * - ``cap_out_*``
     - east
     - output 4.8
     - ``cap_out_*`` 4.4 + 0.4 at ``u_port1`` and ``u_port3``
   * - ``rst_n``, ``port_id``, ``tod_*``, ``rb_req``, ``rb_write``, ``rb_addr``, ``rb_wdata``
     - south
     - input 3.0
     - a port link register, its clock to output and up to 800 um of spine (0.96 measured)
   * - ``rb_resp``, ``rb_rdata``, ``rb_err``, ``irq_port``
     - south
     - output 3.0
     - into a port link register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - input and output 3.0
     - as the other inner-edge pins

Top budgets
-----------

The top's budgets are the requirements' (``signoff/fhlt_core.limits.toml``
and ``signoff/fhlt_core.toml``). They count from the mean clock arrival at
the registers, every minimum delay is 0, and every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Ports
     - Clock
     - Budget (ns)
     - Modes
   * - ``p*_txi_*``
     - clk
     - input 3.3
     - func, shift
   * - ``p*_rxi_*``
     - clk
     - input 2.9
     - func, shift
   * - ``p*_txo_*``
     - clk
     - output 2.9
     - func, shift
   * - ``cap_in_*``
     - clk
     - input 4.4
     - func, shift
   * - ``cap_out_*``
     - clk
     - output 4.4
     - func, shift
   * - ``s_axi_*``, ``irq``
     - aclk
     - input and output 7.3
     - func, shift
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - clk
     - input and output 4.0
     - func, shift
   * - ``scan_in[9]``, ``scan_out[9]``
     - aclk
     - input and output 4.0
     - func, shift
   * - ``scan_en``, ``test_mode``
     - clk
     - input 1.0
     - set by case analysis
   * - ``rst_n``, ``pps_in``
     - asynchronous
     - at most 4.0 from the pin (``rst_n`` 12.0 in shift)
     - func, shift

``scan_en`` and ``test_mode`` hold still while a pattern runs, so they take
1 ns and leave the rest of the cycle to their distribution over the die. The
bounds on ``rst_n`` and ``pps_in`` count from the ideal clk edge, so they
cover the pin's own wire and gates alone. In test mode ``rst_n`` drives every
reset directly, which is why it has 12 ns there.

Slack by pin group
------------------

Flat timing (below) also reports the worst path through each pin group. The
tables are generated by ``scripts/budget_table.py`` from the ``GROUP`` lines of
the flat timing logs. ``scan_en`` and ``test_mode`` are constants under case
analysis in both modes, so they have no timed path, and the asynchronous pins
have no hold check.

.. include:: generated/budgets.rst

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 22 18

   * - Clock
     - Port
     - Pin
     - func (ns)
     - shift (ns)
   * - clk
     - ``clk``
     - south, Metal4, x = 1,564.80 um, at the centre of the arm
     - 8.138
     - 20.0
   * - aclk
     - ``s_axi_aclk``
     - south, Metal2, x = 1,649.76 um
     - 16.276, rising on every second clk edge
     - 20.0

The rising edges of ``clk`` and ``s_axi_aclk`` must meet at the pins within
0.2 ns of each other, either way. Data passes between the two clocks into 95
flip-flops (45 on aclk, 50 on clk) as ordinary one-period paths without a
synchronizer: the slave's request into the bridge, and the bridge's busy,
acknowledge and response back into the slave. The hand-off models hold no
arc between the two clock pins, so a chip that times the core from its
models does not see these paths. The sign-off modes time them with the
offset as inter-clock uncertainty (setup 0.45 ns and hold 0.25 ns, the clock
uncertainty plus 0.2 ns), so every figure of sign-off and of flat timing
includes it. Hold sets the bound, since the paths have more than 5 ns of
setup. On release 1.2's top the offset leaves -0.043 ns of hold at three of
them at the fast corner (sign-off's extraction, release 1.3 trial t2), and
the top's ECO round of release 1.3 repairs them against it. Releases 1.1
and 1.2 allow at most 0.157 ns.

The H-tree is put in by ``flow/scripts/htree.tcl``, the flow's
``PRE_CTS_TCL``. It finds the partitions by query, as the instances whose
master is ``FHLT_PORT``, and stops unless there are exactly four. The arm's
x and the spine's y are the midpoints between the inner edges of their
bounding boxes. The clock pins are the ``clk`` pins of those instances, split
west and east of the arm, and the two pins on each side must lie within 1 um
of each other in x. The trunk runs from a root buffer 2 um above the core's
south edge north on the arm in equal steps to the spine centre, then west and
east through a buffer halfway to a tap buffer at each pair of clock pins, and
from each tap in one stub to the partitions above and below it. Every second
arm buffer is mirrored, so that each arm net runs straight up one column. With
this die the arm has four nets (``clk_arm1`` to ``clk_arm4``), and the trunk
has nine buffers, plus ``htree_core`` beside the spine centre for the top's
own registers.

.. list-table:: H-tree settings in flow/fhlt_core/config.mk and htree.tcl
   :header-rows: 1
   :widths: 34 26 40

   * - Setting
     - Value
     - Use
   * - ``FHLT_HTREE_BUFFER``
     - ``sg13g2_buf_16``
     - every trunk buffer, placed FIRM on the nearest site
   * - ``FHLT_HTREE_STEP``
     - 300 um
     - longest arm step
   * - ``FHLT_PORT``
     - ``fhlt_port``
     - master of the partitions
   * - clock layers
     - Metal5 to TopMetal1
     - arm on TopMetal1 and spine on Metal5, clock wires estimated on Metal5
   * - ``CTS_CLUSTER_SIZE``, ``CTS_BUF_DISTANCE``
     - 8, 100 um
     - tree builder below ``clk_core`` and ``s_axi_aclk``
   * - ``FHLT_BALANCE_BUFFER``
     - ``sg13g2_buf_2``
     - balance chains after the tree (``core_post_cts.tcl``)

The global router keeps every clock net that drives buffers on Metal5 and
TopMetal1, so the clk_core and aclk trees used to compete with the arm for
TopMetal1 tracks. ``flow/scripts/trunk_clocks.tcl`` wraps every call of the
global router and of the antenna repair in the top's global-routing,
detailed-routing and ECO sessions. During each call the timing arcs into the
other two trees are disabled and every clock net off the trunk is typed as a
signal, so that only the trunk is a clock net and the other trees route on
Metal2 to Metal5. The
same file marks the trunk's nets and buffers dont_touch while
``repair_timing`` and ``repair_design`` run, so timing repair leaves the trunk
alone. Both are undone when the call returns, so the written database and
constraints keep neither.

The top's clk registers hang from ``htree_core`` on ``clk_core``. After the
tree, ``flow/scripts/core_post_cts.tcl`` puts a chain of ``sg13g2_buf_2``
ahead of ``clk_core`` until the mean arrival at the top's clk registers meets
the partitions' mean insertion, which it measures on the routed partition
(``FHLT_PORT_ODB`` and ``FHLT_PORT_SPEF``). A second chain below the aclk
root brings the aclk registers to the clk sinks that they talk to. Inside a
partition the tree starts at its ``clk`` pin. In releases 1.1 and 1.2 the
SRAM clock pins hang from the pin itself; in release 1.3 they hang from the
register tree, 0.2 ns ahead of the registers' mean.

.. list-table:: Clock insertion of releases 1.1 and 1.2, run clean-5's rebuild of release 1.1 (scripts/tap_report.tcl)
   :header-rows: 1
   :widths: 46 14 14 14

   * - Figure
     - Limit
     - slow
     - fast
   * - Spread of the four tap arrivals
     - 150 ps
     - 14 ps
     - 10 ps
   * - Insertion, latest late arrival at any sink
     - 4.6 ns
     - 3.048 ns
     - 1.374 ns
   * - Skew within a partition
     - 0.5 ns
     - 1.511 ns, not met
     - 0.712 ns, not met
   * - Skew flat
     - 0.8 ns
     - 1.587 ns, not met
     - 0.722 ns
   * - Mean arrival, partition sinks
     -
     - 2.709 to 2.723 ns
     - 1.220 to 1.230 ns
   * - Arrival, SRAM clock pins
     -
     - 1.316 to 1.331 ns
     - 0.587 to 0.597 ns
   * - Mean arrival, top clk registers
     -
     - 2.858 ns
     - 1.231 ns
   * - Mean arrival, top aclk registers
     -
     - 2.754 ns
     - 1.157 ns

.. list-table:: Clock insertion of release 1.3, run clean-8 (scripts/tap_report.tcl)
   :header-rows: 1
   :widths: 46 14 14 14

   * - Figure
     - Limit
     - slow
     - fast
   * - Spread of the four tap arrivals
     - 150 ps
     - 13 ps
     - 8 ps
   * - Insertion, latest late arrival at any sink
     - 4.6 ns
     - 3.053 ns
     - 1.398 ns
   * - Skew within a partition
     - 0.5 ns
     - 0.339 ns
     - 0.167 ns
   * - Skew flat
     - 0.8 ns
     - 0.352 ns
     - 0.183 ns
   * - Mean arrival, partition sinks
     -
     - 2.713 to 2.726 ns
     - 1.229 to 1.237 ns
   * - Arrival, SRAM clock pins
     -
     - 2.607 to 2.621 ns
     - 1.185 to 1.193 ns
   * - Mean arrival, top clk registers
     -
     - 2.858 ns
     - 1.231 ns
   * - Mean arrival, top aclk registers
     -
     - 2.754 ns
     - 1.157 ns

The skew targets are not met in releases 1.1 and 1.2. The partition clocks
its SRAM clock pins from one buffer on its clock port's net, about 1.4 ns
ahead of its flip-flops at the slow corner, and an earlier version of the
report left those pins out. Release 1.3 moves that buffer onto the register
tree, and meets both targets with every sink counted (table above; release
1.3 record, Run clean-8). On the flip-flops alone the skew within a
partition is 0.271 ns and flat 0.346 ns (slow, run clean-4). The top's clk registers are
clocked about 0.14 ns later than the mean of the partitions at the slow
corner and 0.01 ns at the fast one. The tap report times each level at each
corner in an openroad session of its own, adds a sink's latency inside the
partition to its tap's arrival, and counts the SRAM clock pins among the
sinks. A sink's arrival is the midpoint of its early and late arrivals. The
report in full::

   Clock taps at slow (ns)
     pin                 late     early    middle
     u_port0            1.168     1.057     1.113
     u_port1            1.165     1.054     1.109
     u_port2            1.160     1.049     1.104
     u_port3            1.173     1.062     1.118
     spread                 -         -     0.013
   Sink insertion at slow (ns)
     group              sinks       min      mean       max      skew latest late
     top clk             1438     2.692     2.858     2.903     0.211     3.048
     top aclk              99     2.747     2.754     2.759     0.012     2.897
     u_port0             5406     2.563     2.721     2.902     0.339     3.047
       SRAM clocks          4     2.615     2.616     2.616         -     2.747
     u_port1             5406     2.560     2.718     2.899     0.339     3.044
       SRAM clocks          4     2.612     2.613     2.613         -     2.743
     u_port2             5406     2.555     2.713     2.894     0.339     3.039
       SRAM clocks          4     2.607     2.607     2.608         -     2.738
     u_port3             5406     2.569     2.726     2.907     0.339     3.053
       SRAM clocks          4     2.621     2.621     2.621         -     2.752
     flat                   -     2.555         -     2.907     0.352     3.053

   Clock taps at fast (ns)
     pin                 late     early    middle
     u_port0            0.509     0.461     0.485
     u_port1            0.504     0.456     0.480
     u_port2            0.502     0.454     0.478
     u_port3            0.511     0.462     0.487
     spread                 -         -     0.008
   Sink insertion at fast (ns)
     group              sinks       min      mean       max      skew latest late
     top clk             1438     1.148     1.231     1.271     0.122     1.334
     top aclk              99     1.150     1.157     1.162     0.012     1.221
     u_port0             5406     1.163     1.236     1.330     0.167     1.396
       SRAM clocks          4     1.191     1.192     1.192         -     1.251
     u_port1             5406     1.157     1.230     1.325     0.167     1.391
       SRAM clocks          4     1.186     1.186     1.186         -     1.246
     u_port2             5406     1.156     1.229     1.323     0.167     1.389
       SRAM clocks          4     1.185     1.185     1.185         -     1.244
     u_port3             5406     1.164     1.237     1.331     0.167     1.398
       SRAM clocks          4     1.193     1.193     1.193         -     1.253
     flat                   -     1.148         -     1.331     0.183     1.398

It runs from the project root on the top after its ECO round and the SPEF
of each level's extraction by sign-off::

   make tap-report

On another layout the script takes the files directly, for example::

   tclsh scripts/tap_report.tcl -odb TOP.odb -spef_slow TOP_slow.spef -spef_fast TOP_fast.spef \
     -port_odb PORT.odb -port_spef_slow PORT_slow.spef -port_spef_fast PORT_fast.spef

The exit status is 1 when a limit is missed or a session gives no figure.

``scripts/htree_layers.py`` checks that each trunk net has at least 90% of
its length on its planned layer. On the layout of clean-4 after the ECO round it
gave ``PASS``:

.. list-table:: H-tree layers, run clean-4
   :header-rows: 1
   :widths: 26 14 20 40

   * - Nets
     - Length (um)
     - On the planned layer
     - Planned layer
   * - ``clk_arm1`` to ``clk_arm4``
     - 271 to 274
     - 98.3 to 99.7%
     - TopMetal1
   * - ``clk_spine``
     - 817
     - 96.2%
     - Metal5
   * - ``clk_west_half``, ``clk_east_half``
     - 382, 401
     - 100.0%, 99.6%
     - Metal5

Power
-----

The supply pins are in the tables under Pins. The top's are TopMetal2 straps
4 um wide at a 40 um pitch (54 for ``VDD`` and 55 for ``VSS``), running east
to west from x = 4.80 to 3,124.80 um. The chip's grid must reach them on
TopMetal2, because no layer is left above it. The partition's pins are its
TopMetal1 straps, which the top reaches from TopMetal2.

.. list-table:: Grids (flow/scripts/core_pdn.tcl and port_pdn.tcl)
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Grid
   * - top
     - Metal1 rails, TopMetal1 straps 2 um wide at a 60 um pitch with a pair in each ring channel and 25 um either side of the arm's centre line, and TopMetal2 straps 4 um wide, 6 um apart, at a 40 um pitch, joined to the partitions' TopMetal1
   * - partition
     - Metal1 rails and TopMetal1 straps 4 um wide, 6 um apart, at a 50 um pitch
   * - SRAMs
     - Metal5 stripes 2 um wide at a 12 um pitch across the SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4), up to TopMetal1

The static IR drop limit of 2.5% per rail is shared as 1.5% inside a
partition and 1.0% in the top grid, because the drops of the two levels add.

.. list-table:: Static IR drop (sign-off runs)
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Measured
   * - ``fhlt_port``
     - 1.5%
     - 0.061% (0.73 mV) in run clean-4
   * - ``fhlt_core`` grid
     - 1.0%
     - 0.373% (4.47 mV) in run clean-4

The kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um
over more than 50 um of run. No TopMetal2 line of the core is wider than
5 um, so the rule never applies inside it (``scripts/tm2_spacing.py`` on
clean-4: ``PASS``, 109 TopMetal2 shapes, none over 5 um wide). A chip grid
with wider TopMetal2 beside the core must keep the 5 um. The check runs on
any GDS, with a Python that has KLayout's ``klayout.db``::

   python3 scripts/tm2_spacing.py build/views/fhlt_core/fhlt_core.gds fhlt_core

Resets and modes
----------------

Each reset pin is active low and passes a two-stage synchronizer in its own
domain. In test mode the pins drive the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 58

   * - Pin
     - Domain
     - Low for at least
     - Clears
   * - ``rst_n``
     - clk
     - 16 clk cycles
     - the core domain, that is the time of day, the top registers and each partition through a registered copy. The slave answers core accesses with SLVERR meanwhile, and both histogram banks are cleared for 512 cycles after the release.
   * - ``s_axi_aresetn``
     - aclk
     - 8 aclk cycles
     - the AXI4-Lite slave. The pin itself holds every READY and VALID output of the slave at 0.

Both clocks must run during a reset, and both resets may be low together in
any order (specification, Resets).

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 18 14 29 29

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - Top SDC
     - Partition SDC
   * - func
     - 0, 0
     - 8.138 and 16.276 ns
     - ``constraints/fhlt_core_func.sdc``
     - ``constraints/fhlt_port_func.sdc``
   * - shift
     - 1, 1
     - 20 ns both
     - ``constraints/fhlt_core_shift.sdc``
     - ``constraints/fhlt_port_shift.sdc``

The implementation flow uses ``constraints/*_flow.sdc``, which leave the two
pins free so that the flow also repairs the shift paths. The chip should
time the core in the func and shift modes, with the SDC views of those modes
(Views).

Scan is full scan with clock gating. The clock gates' test enable is
``scan_en``, so all clocks run in shift, and the SRAMs are not in the chains.
The chains are stitched by location in the flow.

.. list-table:: Scan chains, run clean-4 (scripts/scan_shift.sh on the routed top)
   :header-rows: 1
   :widths: 28 26 12 14

   * - Ports
     - Chain
     - Clock
     - Scan flops
   * - ``scan_in[2p]``, ``scan_out[2p]``
     - ``u_portp`` chain 0, p = 0 to 3
     - clk
     - 2,666 each
   * - ``scan_in[2p+1]``, ``scan_out[2p+1]``
     - ``u_portp`` chain 1, p = 0 to 3
     - clk
     - 2,666 each
   * - ``scan_in[8]``, ``scan_out[8]``
     - top
     - clk
     - 1,438
   * - ``scan_in[9]``, ``scan_out[9]``
     - top
     - aclk
     - 99

All 22,865 scan flops shifted through the ten chains of the routed top.

Flat timing
-----------

Flat timing reads the final netlists of both levels with the SPEF of each,
joined into one SPEF of the whole core (``scripts/flat_spef.py``, below), and
times every mode at both corners, one sta session each and all four side by
side. It runs from the project root::

   make flat-timing

which is ``sta -no_init -exit scripts/flat_timing.tcl`` followed by
``scripts/budget_table.py``, which writes the pin-group tables to
``build/flat_timing/budgets.rst`` under the run name in ``RUN_NAME``. By
default the inputs are each level's netlist after its ECO round
(``build/LEVEL/results/ihp-sg13g2/LEVEL/eco/6_final.v``), sign-off's
extraction of that layout (``build/signoff/LEVEL_eco/parasitics``), the kit's
and the SRAM's Liberty at each corner from ``FLOW_HOME`` and ``PDK_ROOT``, and
``constraints/fhlt_core_MODE.sdc``. These settings change them:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variable
     - Use
   * - ``FLAT_NETLIST_fhlt_core``, ``FLAT_NETLIST_fhlt_port``
     - netlist of the level
   * - ``FLAT_PARASITICS_fhlt_core``, ``FLAT_PARASITICS_fhlt_port``
     - folder with the level's ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``
   * - ``FLAT_TOP=fhlt_port``
     - times the partition alone
   * - ``FLAT_OUT``
     - folder of the logs, ``build/flat_timing/fhlt_core`` unless set
   * - ``FLAT_MODE``, ``FLAT_CORNER``
     - one session in the foreground, for example ``func`` and ``fast``
   * - ``PDK_ROOT``, ``FLOW_HOME``
     - kit and flow, ``FLOW_HOME`` is ``/opt/orfs/flow`` unless set
   * - ``FLAT_SPEF_slow``, ``FLAT_SPEF_fast``
     - a whole-core SPEF to read as it is, in place of the one joined from both levels'
   * - ``FLAT_VIEWS=model``, ``FLAT_VIEWS=top_model``
     - the top with each partition as its Liberty model (``FLAT_MODEL_slow``, ``FLAT_MODEL_fast``), or the top's own model in a wrapper (``FLAT_TOP_MODEL_slow``, ``_fast``); by default the views in ``build/views``
   * - ``FLAT_BUDGETS_AT_PORT=1``
     - port budgets counted from the clock's edge at its port; negative slack then fails nothing
   * - ``FLAT_CONTEXT_slow``, ``FLAT_CONTEXT_fast``
     - the context that the models' pins are checked against, ``constraints/fhlt_port_context_CORNER.sdc`` unless set

On the hand-off views the SPEF files are named by corner, so each level gets a
folder of links with sign-off's names::

   for level in fhlt_core fhlt_port; do
     mkdir -p build/flat_views/$level
     ln -sf $PWD/build/views/$level/${level}_slow.spef build/flat_views/$level/slow_1p08V_125C.spef
     ln -sf $PWD/build/views/$level/${level}_fast.spef build/flat_views/$level/fast_1p32V_m40C.spef
   done
   PDK_ROOT=/opt/pdk \
   FLAT_NETLIST_fhlt_core=build/views/fhlt_core/fhlt_core.v FLAT_PARASITICS_fhlt_core=build/flat_views/fhlt_core \
   FLAT_NETLIST_fhlt_port=build/views/fhlt_port/fhlt_port.v FLAT_PARASITICS_fhlt_port=build/flat_views/fhlt_port \
   FLAT_OUT=build/flat_views/logs sta -no_init -exit scripts/flat_timing.tcl

Each log (``MODE_CORNER.log``) holds ``RESULT`` lines for the worst path and
the paths to ``cap_out_*`` and ``p*_txo_*``, ``HOLD_WORST`` lines for the 20
worst hold endpoints, a ``HOLD_CLASS`` line for each hold class and a
``GROUP`` line for each pin group and check. A SPEF older than its netlist
stops the session. Any negative slack, failed session, or missing class or
group line makes the exit status 1.

.. list-table:: Flat timing, run clean-4
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - TNS (ns)
   * - func
     - slow
     - +0.357
     - +0.257
     - 0
   * - func
     - fast
     - +1.034
     - +0.062
     - 0
   * - shift
     - slow
     - +3.131
     - +0.257
     - 0
   * - shift
     - fast
     - +3.700
     - +0.062
     - 0

The worst setup path is the top's, from ``s_axi_aresetn`` to
``s_axi_arready`` (a path without a register, see below), at the top's own
sign-off figure (+0.357 ns, clean-4). The worst hold is a scan path inside a
partition at the fast corner. The worst hold of each class is below. The
shift mode gives the same slack for every class, and the endpoint counts are
those of func at the slow corner. Every net has its parasitics in these
sessions; release 1.0's flat timing, without those of the nets across the
partitions' edges, read the TX inputs, RX inputs and port links 12, 65 and
100 ps worse and the stations 40 ps better on the same layouts (design review
CC-16).

.. list-table:: Flat hold by class, run clean-4
   :header-rows: 1
   :widths: 22 12 11 11 44

   * - Class
     - Endpoints
     - slow (ns)
     - fast (ns)
     - Worst endpoint at the fast corner
   * - scan
     - 22,875
     - +0.257
     - +0.062
     - ``u_port0/u_stats/u_seq/check_distance[2]/SCD``
   * - other
     - 22,482
     - +0.364
     - +0.100
     - ``u_axi/strobe_ok/D``
   * - pass-through stations
     - 1,384
     - +0.435
     - +0.122
     - ``u_port0/u_station/cap_out_data[89]/D``
   * - TX inputs
     - 264
     - +0.547
     - +0.154
     - ``u_port3/u_tx/stage1_data[14]/D``
   * - time bus
     - 1,056
     - +0.777
     - +0.227
     - ``u_link3/port_tod_ns[13]/D``
   * - RX inputs
     - 264
     - +0.662
     - +0.229
     - ``u_port0/u_rx/word[9]/D``
   * - port links (port registers)
     - 21,296
     - +0.680
     - +0.248
     - ``u_link2/rdata[21]/D``

The requirements name three classes of known risk. The time bus and the port
registers (port links) between the spine and the partitions pass with at
least +0.227 ns of hold at the fast corner, and the pass-through stations
across the channel with +0.122 ns. The path from a station to its
neighbour's across the arm was planned at about 6.5 of the 7.89 ns that a
cycle leaves (specification, Port budgets). The capture pins have the least
setup slack of the partition's functional pins in the pin-group table,
+1.600 ns on ``cap_in_*`` and +2.207 ns on ``cap_out_*``.

The top's ECO round (``flow/scripts/eco.tcl``) repairs hold against the
SDC's own 0.05 ns of uncertainty at every clock pin; until release 1.0 it
added 0.2 ns at the partitions' clock pins for the partition's timing model,
which read hold into a partition better than flat timing (next section).

Two more points matter to the chip. ``s_axi_aresetn`` gates the slave's READY
and VALID outputs on a path without a register (``signoff/fhlt_core.toml``,
crossings), so the input and output budgets of 7.3 ns each meet on one path
of the 16.276 ns aclk period; it is one of the top's thinnest port groups
(pin-group tables). And every flat session checks its parasitics: each
driver with a load has a network, none is annotated in part, and the drivers
without one are listed by class (``ANNOTATION`` lines): the tree builder's
2,096 dummy clock loads (run clean-4; 2,102 in clean-3), the 256 outputs of the SRAMs' unused B ports and 10
top inputs that nothing reads, none of them with a load. The session fails
otherwise.

The parasitics come from ``scripts/flat_spef.py``, which writes one SPEF of
the whole core from the top's SPEF and the partition's (one copy per
instance) into ``FLAT_OUT/spef``. A net that crosses a partition's edge is
one network there, joined at the partition's pin; read one SPEF a level, it
would have a network on each side of the pin that the timer joins to
neither, so that the driver saw only its own side and the loads beyond the
pin had no wire (release 1.0 read flat timing so). The antenna diodes, which
the netlists leave out, stay in their nets as nodes with their pin
capacitance. ``FLAT_SPEF_slow`` and ``FLAT_SPEF_fast`` name another file.

Timing models against flat timing
---------------------------------

An integrator times the chip with the Liberty models of ``build/views``.
``make model-timing`` compares three timings of the same layouts, each
mode at each corner, with the port budgets counted from the clock's edge at
its port (``FLAT_BUDGETS_AT_PORT=1``; a model has no registers whose mean
arrival the budgets could count from, and the mean of a top with models leaves
the partitions' registers out, so only the clock's edge is the same
reference in all three):

- the core flat, every net with its parasitics;
- ``fhlt_core`` with each partition as its model (``FLAT_VIEWS=model``);
- ``fhlt_core``'s own model in a wrapper with its ports
  (``FLAT_VIEWS=top_model``).

``scripts/model_table.py`` then writes, for every pin group and check, the
worst slack through the group flat and through the model into
``build/flat_timing/model_against_flat.rst``. The copy in these notes
(``doc/generated/model_against_flat.rst``) is run clean-8's. A model agrees
where it reads at most 20 ps better than flat timing, or worse. Slacks are low or negative in
this table because the budgets count from the clock's edge and not from the
registers' mean arrival; only the differences matter.

Two causes made the models of release 1.0 read better than flat timing,
found term by term on clean-3's layouts (trial m1, design review CC-15):

- ``write_timing_model`` leaves the SDC's 5% OCV derates out of the model (it
  writes the same file with and without them). The top derates a model's
  delay arcs as it derates its own cells, but not a check, so every setup and
  hold check of a partition's input lost 5% of the inner clock insertion and
  of the inner data path: the recovery check of ``rst_n`` read 1.830 ns
  where the derated paths give 2.067 ns, and an RX input's hold check
  0.767 ns where they give 0.887 ns (slow corner).
- A check is one value, taken at the input transitions of the model's
  session, which were ideal; the top gives the partition's pins up to 0.3 ns
  on the TX, RX and capture inputs, 0.75 ns on the register bus and 1.4 ns
  on a scan input at the slow corner (clean-3), and its clock pin 0.21 to
  0.27 ns. On ``rst_n`` the partition's input buffer (a ``buf_1`` with
  0.17 pF) takes 0.92 ns in flat timing at the 0.31 ns that the top gives it.

Both are fixed in ``flow/scripts/write_views.tcl``. Each check is written
again as the tool's value plus the difference that the derates make on the
session's own worst paths (setup: the late data path and the early clock;
hold: the early data path and the late clock). Without derates the same
computation must give the tool's value within 2 ps, or the view is not
written; it gives it 0.0000 ns apart on every check of both levels, but for
four checks of the top that compare one clock with data that the other
launches, where the tool counts the check's own period. And each model is
written at the transitions of its context, ``constraints/fhlt_port_context_CORNER.sdc``
(release 1.3; releases 1.1 and 1.2 keep theirs in ``constraints/release_1_1``, so
that release 1.1's top rebuilds as recorded), which ``scripts/port_context.py`` writes from the transitions that the top
gives the partition's pins (``make port-context``): for the clock, each
edge's range over the four copies widened by 15%, the early clock taken at
its smallest and the late one at its largest; for each data pin group its
largest transition plus 35%, and no smallest, so that an early path takes an
ideal edge. A context only widens: renewed, each limit keeps the wider of its
old and new value. Within it every check of the model is pessimistic.
``make model-timing`` checks that the top's transitions lie inside it
(``CONTEXT`` lines) and fails otherwise. The context was renewed three
times: from trial d1's top, whose clock transitions left the first context's
single values; from trial d3's top, whose ``u_port2/scan_in[1]`` came at
1.11 ns where the context allowed 1.05 ns (slow corner); and from release
1.3's top, whose partitions' clock pins see rise transitions down to
0.201 ns at the slow corner (0.083 ns fast), under the 0.209 ns (0.084 ns)
that the context allowed. Release 1.3's clock range is now 0.170 to
0.300 ns rise and 0.147 to 0.264 ns fall at the slow corner, 0.070 to
0.147 ns and 0.063 to 0.139 ns at the fast corner. A later change of the top
must run ``make port-context`` and commit the constraints and views again.

Three gaps remain, each of the model format, and the table names them where
a row is more than 20 ps optimistic; ``scripts/model_table.py`` holds each to
a bound at each corner and fails a row over it:

- ``clock_pin``: hold out of a partition (the groups ``txo``, ``cap_out`` and
  ``inner_out``, and the top's ``p*_txo_*`` and ``cap_out_*`` through the
  top's model) reads later through the model. A model's clock pin is one
  capacitance (the partition's inner clock net, 0.26 pF), which loads the
  top's H-tree tap as a lump where flat timing sees a distributed net behind
  a resistance, and the clock-to-output arcs are characterised at the
  context's largest clock transition; on clean-3's layouts (trial m2) 38 ps
  of the 78 ps at the slow corner were the tap's delay into the lump.
  Measured in clean-4: 0.031 ns fast and 0.087 ns slow through the
  partition's model, 0.039 and 0.099 ns through the top's; in clean-6, with
  release 1.3's partition: 0.032 and 0.099 ns, 0.040 and 0.110 ns (the
  growth at the slow corner was not analysed); in run clean-8 up to
  0.117 ns through the top's model at the slow corner. Bound: 0.04 and
  0.11 ns, 0.05 and 0.12 ns.
- ``top_aclk``: the aclk groups of the top's own model (``s_axi_*`` hold,
  ``scan_in[9]`` and ``scan_out[9]``) read up to the bound better at the slow
  corner. The chip's driver of ``s_axi_aclk`` is not known to the model's
  session, which characterises the pin at an ideal transition, where the
  wrapper drives it from the SDC's driving cell; this term was not split
  further. Measured in clean-4: 0.047 ns slow, within 20 ps fast. Bound:
  0.02 ns fast, 0.06 ns slow.
- ``max_delay``: in shift mode ``rst_n`` reaches the registers' resets
  directly and is bounded by ``set_max_delay -ignore_clock_latency``. Flat
  timing leaves the clock's insertion out of that bound; a model's check
  holds the inner insertion, so the model reads these paths later by about
  that insertion. Measured in clean-4: 0.68 ns fast and 1.50 ns slow into a
  partition, 1.22 and 2.83 ns through the top's model. Bound: 0.8 and 1.7 ns,
  1.3 and 2.9 ns.

For the integrator: add the ``clock_pin`` bound to the hold uncertainty of
paths that a partition's or the top's output launches (or time them flat),
drive ``s_axi_aclk`` into the top's model with a transition near the SDC's
driving cell or add the ``top_aclk`` bound to the aclk hold uncertainty, and
time ``rst_n`` in shift mode flat. The top's ECO round needs none of these:
the paths that a partition's output starts end at the top's registers and
ports, which flat timing checks with full parasitics in every
``make signoff``.

.. include:: generated/model_against_flat.rst

Hold buffers
------------

``scripts/hold_buffers.tcl`` gives the share of hold-repair cells (instances
named ``hold<N>``) in the standard-cell area of a database, without macros
and fill. It fails above ``HOLD_LIMIT_PCT``, 8% unless set. ``make
hold-buffers`` runs it on both levels after their ECO round::

   HOLD_ODB=build/fhlt_port/results/ihp-sg13g2/fhlt_port/eco/6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl
   HOLD_ODB=build/fhlt_core/results/ihp-sg13g2/fhlt_core/eco/6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl

.. list-table:: Hold-buffer share
   :header-rows: 1
   :widths: 20 12 68

   * - Level
     - Limit
     - Share
   * - ``fhlt_port``
     - 8%
     - 0.31% in run clean-4 (123 cells, 2,008.5 of 653,706.5 um2)
   * - ``fhlt_core``
     - 8%
     - 0.99% in run clean-4 (118 cells, 1,926.9 of 193,821.5 um2)

The top's 118 hold cells come from the flow's own repair, which now reads
the hold of the paths into the partitions through the derated models; its
ECO round found nothing left to repair against the SDC's 0.05 ns. In
release 1.0 (run clean-3) 123 of the top's 125 hold cells came from the ECO
round, against 0.25 ns of hold uncertainty at the partitions' clock pins.

Views
-----

``make views`` builds the hand-off views of both levels in
``build/views/LEVEL`` from the layout after the ECO round (the ``handoff``
target of ``flow/orfs.mk``, after each level's ``views`` target):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final GDS
   * - ``LEVEL.lef``
     - abstract LEF
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner, written one corner a session and without the ports' driving cell; its checks carry the OCV derates, and the partition's are written at the top's transitions (Timing models against flat timing)
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as timing reads them on the slow corner's extraction

The port delays of the SDC views count from the clock pin of a register at
the mean arrival (``-reference_pin``), so they are read with the level's
netlist. The top's models are written through the partition's, and the
models' agreement with flat timing is in Timing models against flat timing.
The GDS files are written without dates, so equal layouts give equal
checksums in the manifest. ``scripts/views_manifest.py`` then writes ``build/views/MANIFEST.txt``
with the size and sha256 of every file, the revision and the run named by
``RUN_NAME``.

The text views carry a first line that names their generator. The LEF,
Liberty and SDC of both levels and the top's netlist are committed in
``views/`` (the partition's netlist of 5.6 MB stays built). Sign-off's
rebuilt check compares each committed view with the fresh build in
``build/views``, so a change that moves a view must commit it again.
``make signoff`` builds the views as well. The committed views of release
1.1 were written by trial d4 (the partition's layout is clean-3's, the top
was built on the new models), and run clean-4's build equals them.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``model/``, ``tb/``
     - the reference model and the self-checking top-level testbench
   * - ``constraints/``
     - the SDC of each level and mode (``func``, ``shift``) and the flow's SDC
   * - ``flow/``
     - the OpenROAD-flow-scripts configuration of each level and the project's Tcl hooks
   * - ``signoff/``
     - the sign-off configurations, the specification's limits and the open items
   * - ``scripts/``
     - the project's own checks and report scripts
   * - ``views/``
     - the committed text views of both levels (LEF, Liberty, SDC and the top's netlist), written by ``make views``
   * - ``doc/``
     - specification, interface, verification plan, design review and these notes
   * - ``runs/``
     - the run table, the run records and the layout pictures
   * - ``tests/``
     - the benches of the own checks (``four_state/``, ``scan_shift/``) and, in ``tests/cases/``, the test inputs that the project writes

Nothing in ``tests/`` is taken from elsewhere, so there is no
``tests/fixtures/``.
