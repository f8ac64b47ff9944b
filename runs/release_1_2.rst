Release 1.2: the statistics-pair ECO
====================================

Release 1.2 adds STATS_PAIR (PORT_CTRL bit 3) to the port registers as a
late change after hand-off. Software takes a stream's mean latency as
LAT_SUM / LAT_COUNT, and in release 1.1 the two are read in different
cycles, so under traffic they can come from different updates. With
STATS_PAIR set, a COUNT read loads the port's pair latch with the 64-bit sum
of the same stream and kind from the same cycle, and the SUM reads that
follow return it (interface specification, sections Stream block and
Requests that meet). PORT_INFO bit 12 reads 1. The ports of both levels, the
partition's outline and pins and the top's layout stay as released.

The change is made where it costs least: on release 1.1's routed partition
after its ECO round, as a scripted stage, with the top's layout kept as
released. ``rtl/``, ``model/`` and ``tb/`` stay at release 1.1, so that
``make`` rebuilds the start, and the change stands in
``eco/stats_pair.patch``, which ``make`` applies to a copy in
``build/stats_pair/src``. Release 1.2 is signed off by its own
configurations, ``signoff/fhlt_port_pair.toml`` and
``signoff/fhlt_core_pair.toml``, against the same locked limits, each with a
``[frozen]`` table whose start is release 1.1's layout.

Status
------

This record is of the development build (trials e1 to e5 below, on a copy of
run clean-4's build). The clean run of release 1.2 (``make signoff`` in a
fresh clone beside the locked limits) and the ``--release`` runs have not
been made yet, so release 1.2 is not signed off. Figures below name their
trial.

How the patch is made
---------------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it.
The new RTL goes through the partition's own synthesis (``make pair-synth``,
variant ``pair``), and ``scripts/flat_netlist.tcl`` writes it flat with the
database's names. Both flat netlists, the routed start and the new one, are
then simulated from the same random register, port and macro values (32
blocks of 2,048 patterns, most of them biased towards 0 or 1 so that long
carries and wide decodes are reached). A register, clock-gate enable, macro
input or output port whose value differs, that the routed netlist lacks, or
that a new register reaches, is a changed sink. The fan-in cone of each
changed sink is copied from the new netlist until it reaches a net that the
routed netlist already has, with an equal signature and an equal set of
leaves (or the complement, behind a new inverter). A net that a new register
reaches is never matched. The routed gates that then feed nothing are
removed. The patched netlist is simulated again with four further seeds, and
where a sink differs the generator copies the net where the difference
starts and tries again; the edits are written only when every sink agrees.
The equivalence proof of sign-off decides.

``flow/scripts/patch.tcl`` applies the edits on the start's database
(variant ``patch``), as a stage of ``make pair-port``:

- removes the gates without load and places each new cell at the mean of its
  placed neighbours, then in the nearest 20 um bin below 70% utilization;
- joins each pin that it connects to an existing net to the nearest net of
  the same function that still drives fewer than 8 loads (the reset tree
  rather than the ``rst_n`` port), and puts the new loads of an existing net
  over 8 loads behind buffers of their own;
- makes the new registers scan flops, clocked from the nearest leaf of the
  existing tree, and the new clock gate one clone for every 8 of its
  registers, each on a leaf;
- inserts the new flops into the nearest chain as one run;
- legalizes the new cells with every start cell locked, destroys the wires of
  the nets whose pins changed, and routes them with the incremental global
  router and the detailed router, then fills.

The partition's ECO round (``flow/scripts/eco.tcl``, as in release 1.1) then
runs on the patched layout with sign-off's extraction of it and the stricter
antenna deck's markers (variant ``pair``).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Seen
     - Done next
   * - e1
     - New cells placed at their neighbours' mean crowded into the free sites
       beside the logic that they replace (140 cells in one 100 x 100 um bin
       already at 70 to 90% utilization). The detailed router's first pass
       took 13 minutes and left 6,472 violations; the second 3,960.
     - Stopped. Spreading to bins below 70%.
   * - e2
     - First pass 4,466 violations in 3:47, routed clean in 15 minutes.
       ``frozen`` passed (692 cells added, 143 removed, none moved, 1,887
       nets rerouted). ``equiv`` failed on 9 registers (``u_stats.pair_sum``
       bits 47 to 54): the generator had matched carries of the statistics
       adder that random values seldom propagate.
     - Matches must have equal leaves as well as equal signatures.
   * - e3
     - ``equiv`` passed on the patched netlist before routing. The ECO round
       stopped on a fanout violation at the ``rst_n`` port, which the 70 new
       registers had joined directly.
     - Nearest equal nets.
   * - e4
     - Sign-off's timing did not find the new clock gate
       (``u_stats/u_pair_gate/u_cell``): the database keeps the hierarchy of
       synthesis, and a name inside a module instance that the start lacks is
       not looked up. The ECO round found -4.221 ns of setup at the slow
       corner and 166 electrical violations, most of them on an existing
       ``nor2b_1`` that drove 35 pins, and stopped on a stale pin handle after
       its resizing.
     - New cells named inside existing module instances; new loads of
       crowded nets behind buffers; the ECO round finds the strict deck's
       pins again by name.
   * - e5
     - See below.
     -
