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

Release 1.2 is not signed off. On the development build (trials e1 to e16
below, on a copy of run clean-4's build), trial e16 (the flow scripts of
revision 9ab9d76) passes the partition's full sign-off, the top's sign-off
without its DRC check, every own check, and both ``--release`` runs (SIGNOFF
PASS at both levels, the top's DRC among them). The clean run clean-5 did
not repeat it: its partition misses setup by 0.256 ns and its views differ
from the committed ones (section Run clean-5). Figures below name their
trial or run. The skew figures of this record leave the SRAM clock pins
out; with them the skew targets are not met (integration notes, Clocking).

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
  existing tree, and puts the new clock gate at the centre of its 68
  registers with a tree of the kit's buffers below it, as the tree builder
  does below the existing gates: a ``sg13g2_buf_8`` at the centre of each
  group of 4 registers (split by place), and ``sg13g2_buf_16`` trunks beside
  the gate, each driving up to 8 of those; the gate is clocked from the
  tree's net four levels above the nearest leaf, so that its registers get
  their clock about when their neighbours do;
- inserts the new flops into the nearest chain as one run;
- legalizes the new cells with every start cell locked, destroys the wires of
  the nets whose pins changed, and routes them with the incremental global
  router and the detailed router, then fills.

Two ECO rounds of the partition's own (``flow/scripts/eco.tcl``, as in
release 1.1) follow. The first runs on sign-off's extraction of the patched
layout with the stricter antenna deck's markers (variant ``pair_round1``),
the second on sign-off's extraction of the first's layout with a setup
margin of 0.3 ns (variant ``pair``, which sign-off reads). Both keep each
resized start cell where it was wherever it still fits
(``ECO_KEEP_PLACEMENT``). The patch stage itself repairs no timing, because
the resizer could not work on the new cells alone (trial e6).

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
     - Timing did not find the new clock gate (``u_stats/u_pair_gate/u_cell``)
       in the flow's SPEF: the database keeps the hierarchy of synthesis, and
       a name inside a module instance that the start lacks is not looked up.
     - New cells named inside existing module instances.
   * - e5
     - The ECO round found -4.221 ns of setup at the slow corner and 166
       electrical violations on sign-off's extraction, most of them on an
       existing ``nor2b_1`` that drove 35 pins, and stopped on a stale pin
       handle after its resizes.
     - Repair of the new logic inside the patch stage.
   * - e6
     - With the start's cells held, repair_design could not buffer a net
       (RSZ-3006), and repair_timing stopped on RSZ-2008 while buffering and
       on ODB-0373 while cloning onto a held net.
     - The patch stage puts the new loads of a net over 8 loads behind
       buffers of its own (43 buffers on 12 nets) and leaves timing to the
       ECO round.
   * - e7
     - Before the ECO round -2.021 ns of setup and 32 fanout violations. The
       round stopped on a diode name that the start already held
       (``eco_diode_1``, from release 1.1's round). Once fixed, it left
       -0.727 ns (flow extraction) and -1.320 ns (sign-off's) at the slow
       corner: its repairs timed the new nets without parasitics.
     - A second ECO round on the first's extraction, with a setup margin of
       0.3 ns.
   * - e8
     - Sign-off's slack, electrical, equiv passed (setup +0.318 ns, hold
       +0.034 ns). ``frozen`` failed on placement: 7 start cells that the
       rounds had resized were moved by the legalizer.
     - ECO_KEEP_PLACEMENT: a resized start cell stays locked where it still
       fits.
   * - e9
     - Both rounds kept every start cell in place and took 4 and 9 resized
       cells back to their size. Sign-off on the result: ``frozen``,
       ``equiv`` and ``electrical`` passed, ``slack`` failed with -1.172 ns
       at the slow corner (``u_stats/request_addr[0]`` to
       ``u_stats/pair_valid``, 66 of 10,937 endpoints), hold +0.035 ns. The
       paths run through start buffers (``buf_1``) that the patch had loaded.
     - Isolation buffers: the new loads of every existing net behind buffers
       of their own beside its driver; only release 1.1's cells frozen in the
       rounds.
   * - e9, full sign-off
     - ``signoff run signoff/fhlt_port_pair.toml`` on e9's layout: 29 checks
       passed (among them ``drc`` with the extra rules in 1,127 s, ``lvs``,
       ``antenna``, ``ir``, ``frozen``, ``equiv``, ``rtl``, ``gatesim``,
       ``bench``, ``coverage``, ``mutants`` and ``rebuilt`` against e9's own
       views), ``slack`` and ``clocks`` failed. The new clock gates sat on
       leaves with 8 registers each, and their registers' clock came 0.755 ns
       after the mean (``port_skew``, at most 0.5 ns) with 482 ps of slew (at
       most 150 ps).
     - New clock gates in groups of 4, clocked from the net above the leaves.
   * - e10
     - Isolation buffers: 412 buffers on 381 nets, 1,104 cells added in all.
       The first round left -0.353 ns and the second +0.622 ns (flow
       extraction). Sign-off on the result: ``slack`` passed (setup
       +0.263 ns, hold +0.035 ns at their worst corners), ``frozen``,
       ``equiv`` and ``electrical`` passed, ``clocks`` failed as in e9
       (0.796 ns after the mean, 492 ps of slew), since e10 kept e9's clock
       gates. Its ``frozen`` figures: 1,148 cells added, 143 removed, 1
       resized, none moved, 2,642 nets rerouted.
     - The clock gates of e11.
   * - e11
     - Isolation buffers, and the new clock gate as 17 clones of 4 registers
       each on the net above the leaves. Before the rounds -2.279 ns, after
       the first -1.568 ns, after the second +0.414 ns (flow extraction).
       Sign-off on the result: ``slack`` passed (setup +0.008 ns, hold
       +0.034 ns), ``frozen`` (1,156 cells added, 143 removed, 1 resized, none
       moved, 2,650 nets rerouted), ``equiv`` and ``electrical`` passed.
       ``clocks`` passed the port skew (0.402 ns, at most 0.5 ns) and failed
       the clock slew: 306 ps at the typical corner on 48 register clock
       pins, against 150 ps.
     - A clock buffer after each clone.
   * - e12
     - A ``sg13g2_buf_8`` at the centre of each clone's 4 registers. On the
       patched layout, before the rounds, ``clocks`` passed (clock slew 82 ps
       at most, on an existing register; port skew 0.364 ns at the slow
       corner). After the second round (+0.186 ns, flow extraction) sign-off
       found -0.268 ns of setup at the slow corner on 29 endpoints, all of
       them the clones' enable (``GATE``): the enable reached the 17 clones
       through a fanout tree of 1.1 ns, and each clone's clock, one level
       above the leaves, came 0.24 ns before the launching register's.
       ``frozen``, ``equiv``, ``electrical`` passed. On the top (e12's views),
       ``slack`` (+0.357 / +0.085 ns), ``clocks`` and ``electrical`` passed;
       ``frozen`` stopped, since the top's release 1.2 database is a copy of
       release 1.1's and sign-off does not take the final layout as its own
       start. With release 1.1's DEF (the file that the release 1.1 record's
       checksum names) as the start, ``frozen`` passed.
     - One gate, with a buffer tree below it, clocked two levels above the
       leaves.
   * - e13
     - One gate at its 68 registers' centre, 3 ``sg13g2_buf_16`` trunks
       beside it and 17 ``sg13g2_buf_8`` branches at groups of 4 registers,
       the gate on the net two levels above the nearest leaf. On the patched
       layout the clock slew passed (91 ps at most) and the port skew failed
       at the slow corner: 0.632 ns (at most 0.5), since gate, trunk and
       branch took 0.85 ns (0.37, 0.26 and 0.22 ns) where each level of the
       tree takes about 0.11 ns. The enable now drives one pin. Stopped in the
       first round.
     - The gate four levels above the leaves.
   * - e14
     - The gate on ``clknet_3_5_1_clk_regs``, four levels above the leaves.
       On the patched layout ``clocks`` passed (port skew 0.405 ns at the
       slow corner, clock slew 89 ps). The first round left -0.099 ns and
       the second +0.368 ns at its margin of 0.3 ns (flow extraction).
       Sign-off on the result: ``clocks``, ``frozen``, ``equiv`` and
       ``electrical`` passed, ``slack`` failed by -0.049 ns at the slow
       corner on 6 endpoints (``u_stats/request_addr[0]`` to
       ``u_stats/sum_latch[18]``, the read decode into the high half's
       latch); hold +0.034 ns. Sign-off read 0.42 ns less than the round, as
       in e11 (0.41 ns).
     - The second round again, at a margin of 0.6 ns.
   * - e15
     - The second round of e14 again at 0.6 ns. It stopped once on DPL-0033:
       a start cell that the round had resized overlapped a new inverter of
       the patch, which the round held with the unchanged cells. Such a
       patch cell is now unlocked so that the legalizer moves it (one cell).
       The round left +0.570 ns (flow extraction). Sign-off on the result:
       ``slack`` passed (setup +0.281 ns, hold +0.034 ns), ``clocks``,
       ``frozen``, ``equiv`` and ``electrical`` passed.
     - Views, then sign-off at both levels.
   * - e15, sign-off
     - ``make pair-views`` wrote the release 1.2 views (committed in
       ``views/release_1_2``). ``signoff run signoff/fhlt_port_pair.toml
       --record``: SIGNOFF PASS, 31 checks passed (among them ``drc`` in
       929 s, ``lvs``, ``antenna``, ``ir``, ``frozen``, ``equiv``, ``rtl``,
       ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``rebuilt``).
       ``signoff run signoff/fhlt_core_pair.toml --record`` with every check
       but ``drc``: 31 passed (``frozen``, ``levels``, ``rebuilt``, ``lvs``,
       ``slack`` +0.357 / +0.085 ns among them). Own checks (``make -k -j3
       own-checks``): four-state, scan shift (5,402 flops a partition, all
       shifted through), hold buffers, TopMetal2 spacing, H-tree layers, the
       model table (144 rows, no miss) and flat timing passed; two failed.
       ``floorplan-check``: the 70 new flops were all in one chain (2,736
       against 2,666; the rule is within one flop). ``tap-report``: the
       partition's skew, latest less earliest register, 0.555 ns at the slow
       corner against the specification's 0.5 ns, from the new registers
       (``clocks`` judges the latest against the mean, 0.400 ns).
     - The new flops shared among the chains; the gate six levels above the
       leaves (its enable had 1.26 ns of setup at the gate).
   * - e16
     - Patch with the new flops split 35 and 35 into the two chains and the
       gate on ``clknet_2_2_1_clk_regs``, six levels above the leaves. On the
       patched layout ``clocks`` passed (port skew 0.176 ns at the slow
       corner, clock slew 89 ps). The first round left +0.095 ns, the second
       +0.582 ns at its margin of 0.6 ns (flow extraction); the second
       unlocked three patch cells under resized start cells. Sign-off on the
       result: ``slack`` (setup +0.287 ns, hold +0.033 ns), ``clocks``,
       ``frozen``, ``equiv`` and ``electrical`` passed, and the floorplan
       check passed (chains of 2,701 and 2,701 flops).
     - Views, sign-off at both levels and the own checks.
   * - e16, sign-off
     - ``make pair-views`` wrote the views now committed in
       ``views/release_1_2``. ``signoff run signoff/fhlt_port_pair.toml
       --record``: SIGNOFF PASS, 31 checks passed (``drc`` 3 of 3, ``lvs``,
       ``frozen``: 1,158 cells added, 143 removed, 17 resized, none moved,
       2,669 nets rerouted). ``signoff run signoff/fhlt_core_pair.toml
       --record`` with every check but ``drc``: 31 passed. Own checks: the
       floorplan check, the tap report (skew in a partition 0.332 ns at the
       slow corner), flat timing, the model table (144 rows, no miss),
       four-state, scan shift, hold buffers, TopMetal2 spacing, H-tree
       layers and the stricter antenna deck at both levels (0 markers)
       passed: ``make -k -j3 own-checks`` exited 0.
     - The release runs on this build, then the clean run.
   * - e16, release runs
     - On the same development build, ``signoff run
       signoff/fhlt_port_pair.toml --release --out
       build/signoff/fhlt_port_pair_release_dev`` and the same for
       ``signoff/fhlt_core_pair.toml`` (``..._release_dev``): SIGNOFF PASS at
       both levels, 32 and 33 checks passed (``frozen``, ``equiv`` at the
       partition, ``rebuilt``, ``record`` within 2%, ``lock``, ``levels`` at
       the top, ``drc`` in 637 and 744 s). At a release of over 10,000 cells
       sign-off leaves the kit's extra DRC rules out (its note), and density
       is not checked. These runs read a development build, not the clean
       run that a release needs.
     - The clean run, then these release runs on its build.

What stands
-----------

Trial e16 is the release 1.2 layout: its views are the committed ones in
``views/release_1_2``, and ``runs/signoff.csv`` holds its figures for the
release 1.2 configurations. Its figures against release 1.1 (run clean-4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (clean-4)
     - Release 1.2 (trial e16)
   * - Partition setup / hold, sign-off
     - +0.385 / +0.029 ns
     - +0.287 / +0.033 ns
   * - Top setup / hold, sign-off with the partition's views
     - +0.357 / +0.088 ns
     - +0.357 / +0.085 ns
   * - Flat setup / hold, full parasitics, func and shift (``make flat-timing``)
     - +0.357 / +0.062 ns, +3.131 / +0.062 ns
     - +0.287 / +0.050 ns, +3.131 / +0.050 ns
   * - Skew in a partition, flip-flops only, slow / fast corner (``make tap-report`` of revision 6393ffb; 0.5 ns)
     - 0.271 / 0.146 ns
     - 0.332 / 0.169 ns
   * - Partition port skew, latest against the mean, slow corner (``clocks``; 0.5 ns)
     - within
     - 0.176 ns
   * - Partition clock slew, typical corner (``clocks``; 150 ps)
     - within
     - 89 ps
   * - ``frozen`` at the partition
     - not applicable
     - pass: 1,158 cells added, 143 removed, 17 resized, 0 moved, 2,669 nets rerouted
   * - ``equiv`` at the partition
     - not applicable
     - pass: 5,402 registers, 239 outputs, 624 macro inputs proved
   * - ``frozen`` at the top
     - not applicable
     - pass: netlist, placement, base layers, pins, pin order, outline and clock tree unchanged
   * - Scan chains of the partition
     - 2,666 and 2,666 flops
     - 2,701 and 2,701 flops, every flop shifted through
   * - Partition cell area
     - 653,707 um2 (recorded)
     - 669,797 um2
   * - Hand-off models against flat timing
     - 144 rows, no miss
     - 144 rows, no miss
   * - Mutants caught, partition / top
     - 29 of 30 / 30 of 30
     - 29 of 30 / 30 of 30
   * - Coverage lines / branches, partition / top
     - 100 / 99.3%, 98.6 / 97.8%
     - 100 / 99.3%, 98.6 / 97.8%

The top's full ``drc`` (the kit's extra rules included) was run on trial
e15's top GDS (``--only drc``, 6,179 s) and passed, with the partition as a
black box judged by the partition's own run; trial e16's top GDS differs
from e15's only inside the partition. On trial e16's top GDS the release
run's ``drc``, which leaves the extra rules out at this size, passed.

Trial e15 before it passed the same sign-off and failed two own checks,
which e16 mends: all 70 new flops were in one chain (2,736 against 2,666),
and the skew in a partition was 0.555 ns, from the new gate's registers.

.. image:: fhlt_port_pair_routed.png
   :alt: Trial e16's partition: release 1.1's cells grey, the cells that the patch and its rounds added red

Trial e16's partition, release 1.1's cells in grey and the added ones in
red (1,171, among them the rounds' repair buffers and diodes), drawn by
``flow/scripts/picture_boxes.tcl`` with ``PICTURE_FROZEN`` set to the start's
cell list (``build/fhlt_port/pair/frozen_cells.txt``) and
``flow/scripts/layout_picture.py`` at 800 x 680 pixels. The new logic sits
where the statistics are, above the two histogram SRAMs.

What an integrator takes for release 1.2: the partition's new timing models
(``views/release_1_2/fhlt_port/fhlt_port_*.lib``) and constraints, its
netlist and GDS from ``make pair-views`` (``build/views_pair/fhlt_port``),
and the top's new timing models; the partition's LEF and the top's LEF,
netlist and constraints are release 1.1's byte for byte.

Weaknesses of release 1.2 that fail no check: the partition's setup margin
falls from +0.385 to +0.287 ns and flat hold from +0.062 to +0.050 ns; the
new registers get their clock up to 0.176 ns after the partition's mean at
the slow corner, from a gate placed by the patch rather than by the tree
builder; and the ECO rounds' own timing read about 0.42 ns more setup than
sign-off did (trials e11 and e14), which the second round's margin of 0.6 ns
covers without a model of its cause.

Run clean-5
-----------

Run clean-5 (``make signoff RUN_NAME=clean-5`` at revision 6393ffb, in a
fresh clone beside the locked limits, with an empty ``build/``) rebuilt
release 1.1 equal to its record (``sha256sum --check``, every layout OK) and
then made the statistics-pair ECO again. The partition it made is not trial
e16's, and its sign-off failed::

   FAIL  rebuilt      1 of 5 items passed, 2 s
           fail views/release_1_2/fhlt_port/fhlt_port_slow.lib: 122 entries differ from build/views_pair/fhlt_port/fhlt_port_slow.lib: fhlt_port/cap_in_valid/timing/rise_constraint/values (-0.04019 against -0.04111), ...
   FAIL  slack        41 of 42 items passed, 181 s
           fail setup/func/slow_1p08V_125C: -0.2559 ns (at least 0), u_stats/request_addr[0]$_DFFE_PN0P_/Q to u_stats/sum_latch[18]$_DFFE_PN0P_/D; 24 of 10929 endpoints miss, by 4.148 ns in all

Every other check that ran passed, ``frozen``, ``equiv``, ``bench``,
``gatesim``, ``mutants``, ``routing`` and ``lvs`` among them; the run was
stopped during the partition's ``drc``, before the top's sign-off, since
the release could no longer pass. The patch added 1,117 cells and removed
143, and the second round saw -0.807 ns on sign-off's extraction, was kept
from 18 of its resizes by frozen neighbours, and read +0.177 ns on its own
extraction afterwards, 0.43 ns more than sign-off then read. Trial e16's
record has 1,158 cells added in all and 17 resized, so the two builds parted
at or before the patch; the cause was not found in this session. Release
1.2 is therefore not signed off, and its committed views and recorded
figures are trial e16's, which the clean flow does not repeat.

Release 1.3 starts from release 1.2's routed partition as the flow builds
it, and its own ECO round repairs this path (release 1.3 record).
