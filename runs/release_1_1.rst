Release 1.1: run clean-4 and the release sign-off
=================================================

Release 1.1 is revision 8b1df39. Run clean-4 built it from a fresh clone with
an empty ``build/``, in one call::

   make signoff RUN_NAME=clean-4

on 8 threads (``PORT_THREADS`` and ``CORE_THREADS`` at their defaults), from
2026-12-26 08:34 to 2026-12-26 11:31 UTC (177 minutes), exit status 0. The
clone sat beside the locked limits, so the lock check ran at both levels. It
ran without ``RECORD``, so both sign-off runs compared their figures with
``runs/signoff.csv``: the partition's from run clean-2, and the top's from
trial d4's build, recorded once at revision 8b1df39 because the top rebuilt
on the new partition models moved ``excepted_endpoints`` from 2,918 to 2,952
(over 2%; the record check failed on it in trial d4) and setup from +0.431 to
+0.357 ns.

On that build, with the flow and the views ended, the two release runs
were::

   signoff run signoff/fhlt_port.toml --release --out build/signoff/fhlt_port_release
   signoff run signoff/fhlt_core.toml --release --out build/signoff/fhlt_core_release

Each wrote to a folder of its own, so that clean-4's sign-off reports stayed
in place. The partition's ran once clean-4's partition sign-off had ended,
beside clean-4's top sign-off run; the top's ran beside the same run and the
own checks.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Run
     - Verdict
     - Checks
   * - clean-4, ``fhlt_port``
     - SIGNOFF PASS
     - 31 passed, lock included; not applicable: frozen, levels, faults (870 s)
   * - clean-4, ``fhlt_core``
     - SIGNOFF PASS
     - 32 passed, lock included; not applicable: frozen, faults
   * - release, ``fhlt_port``
     - SIGNOFF PASS
     - 31 passed, release; not applicable: frozen, levels, faults (564 s)
   * - release, ``fhlt_core``
     - SIGNOFF PASS
     - 32 passed, release, lock included; not applicable: frozen, faults (529 s)

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out at both levels (its note: "the kit's extra rules were not run: this is a
release of over 10,000 cells"), so the release DRC took 559 s for the
partition and 525 s for the top; clean-4's own sign-off runs ran them.

From the top's release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        42 of 42 items passed, 46 s
   PASS  ir           2 of 2 items passed, 309 s
   PASS  lvs          10 of 10 items passed, 410 s
   PASS  drc          3 of 3 items passed, 525 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fhlt_core: 32 passed; not applicable: frozen, faults

Figures
-------

Both levels' figures are within 2% of ``runs/signoff.csv`` (the ``record``
check). The partition's layout is equal to clean-2's and clean-3's (final
DEF byte for byte), and the top's to trial d4's (final DEF, netlist and every
view byte for byte, the GDS included).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``fhlt_port``
     - ``fhlt_core``
     - ``fhlt_core`` in clean-3
   * - Setup slack, all modes and corners
     - +0.385 ns
     - +0.357 ns
     - +0.392 ns
   * - Hold slack, all modes and corners
     - +0.029 ns
     - +0.088 ns
     - +0.100 ns
   * - Placed cells
     - 28,482
     - 12,328
     - 12,325
   * - Cell area
     - 653,707 um2
     - 193,822 um2
     - 193,571 um2
   * - Wire length
     - 1,858,200 um
     - 890,997 um
     - 889,151 um
   * - Power
     - 40.6 mW
     - 181.1 mW
     - 181.0 mW
   * - Static IR drop
     - 0.061%
     - 0.373%
     - 0.375%

The own checks of clean-4, run by ``make signoff`` beside the top's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``scripts/four_state.sh``
     - ``FOUR-STATE PASS: no control output unknown over 600 cycles after reset``
   * - ``scripts/scan_shift.sh``
     - ``SCAN SHIFT PASS``, 5,332 scan flops in the partition, 22,865 of 22,865 through the ten chains of the top
   * - ``scripts/check_floorplan.tcl``
     - ``PASS``
   * - ``scripts/tap_report.tcl``
     - ``PASS``, tap spread 14 ps slow and 10 ps fast, latest register 3.048 / 1.374 ns, skew 0.271 ns in a partition and 0.346 ns flat (slow)
   * - ``scripts/hold_buffers.tcl``
     - ``PASS``, 0.31% in the partition and 0.99% in the top
   * - ``scripts/tm2_spacing.py``
     - ``PASS``, 109 TopMetal2 shapes, none wider than 5 um
   * - ``scripts/flat_timing.tcl``
     - ``PASS``, func setup +0.357 ns and hold +0.062 ns, shift +3.131 / +0.062 ns, every hold class positive; every driver with a load has parasitics in every session
   * - ``scripts/budget_table.py``
     - wrote the pin-group table (``doc/generated/budgets.rst``)
   * - ``make model-timing`` (``scripts/flat_timing.tcl`` three ways and ``scripts/model_table.py``)
     - ``CONTEXT func slow 3104 checks, 0 misses, 8 tied pins left out`` (and fast), ``144 rows, 0 misses`` (``doc/generated/model_against_flat.rst``)
   * - ``scripts/htree_layers.py``
     - ``PASS every trunk net at least 90% on its planned layer``
   * - ``scripts/antenna_strict.sh``
     - 0 gates marked at either level (471 s for the partition, 1,047 s for the top, 2 threads each)

Flat timing, every net with its parasitics, fast corner, each class at its
worst in both modes (ns): scan +0.062, other (the top's AXI4-Lite slave)
+0.100, pass-through stations +0.122, TX inputs +0.154, time bus +0.227, RX
inputs +0.229, port links +0.248. At the slow corner every class is at
+0.257 ns or more. In each session the drivers without parasitics are the
tree builder's 2,096 dummy clock loads (four partitions and the top), the 256
outputs of the SRAMs' B ports and 10 top inputs that nothing reads, none with
a load, and no driver is annotated in part.

The models against flat timing (budgets counted from the clock's edge, see
the integration notes): every check into a partition reads at or below flat
timing; over 20 ps better than flat timing are only the three named gaps of
the model format, within their bounds: ``clock_pin`` (hold out of a
partition, 0.031 / 0.087 ns fast / slow through the partition's model, 0.039
/ 0.099 ns through the top's), ``top_aclk`` (0.047 ns slow) and
``max_delay`` (``rst_n`` in shift mode, up to 1.50 ns into a partition and
2.83 ns through the top's model).

The views' manifest (``build/views/MANIFEST.txt``) names run clean-4 and
revision 8b1df39 with a clean tree, and lists 22 files. Sign-off's rebuilt
check found every committed view equal to the fresh build (6 of 6 for the
partition, 7 of 7 for the top). The GDS files carry no date: the top's GDS of
trial d4's build and of clean-4 have one sha256 (8c8cca01...), and so do the
partition's (c05c0aba...), which the builds of clean-2 and clean-3 give too
once written again without dates (``scripts/gds_no_date.py``). The views of
the release are ``make views`` from revision 8b1df39, and their text views
are the ones committed in ``views/``.

Not checked by this release: density (sign-off's note "density was not
checked" on both levels), and the inside of the partitions at the top's DRC,
which reads them as black boxes passed by the partition's own run.

Changes from release 1.0
------------------------

Release 1.1 changes the hand-off timing models, flat timing and the top,
which was rebuilt on the new models. The partition's layout is release 1.0's
(final DEF byte for byte), and its Liberty views change.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Change
     - Reason
     - Revision, run
   * - Every setup and hold check of the partition's and the top's Liberty
       carries the SDC's 5% OCV derates, and the partition's models are
       written at the transitions that the top gives its pins
       (``constraints/fhlt_port_context_*.sdc``)
     - ``write_timing_model`` leaves the derates out and characterises at
       ideal transitions, so the models of release 1.0 read checks into a
       partition up to 0.15 ns better than flat timing (design review CC-15)
     - 8faad4f, 4336994; clean-4
   * - The top is rebuilt from the floorplan on those models. Its LEF is
       unchanged, and its Liberty, SDC and netlist views change.
     - The top is built and repaired with the partition's models. Its ECO
       round repairs against the SDC's own 0.05 ns of hold uncertainty
       (release 1.0 added 0.2 ns) and setup up to 0.2 ns, since a path of
       the register fabric had 0.014 ns in trial d2.
     - 39abcaa; trial d4, clean-4
   * - Flat timing with every net's parasitics (``scripts/flat_spef.py``),
       failing on any driver that has a load and no parasitics
     - Release 1.0 left the inner part of 181 nets across the partitions'
       edges and the antenna diodes without parasitics (CC-16).
     - ca7cdba; clean-4
   * - ``make model-timing`` compares the models with flat timing by pin
       group
     - An integrator's timing with the views must agree with the block's own.
     - 39abcaa; clean-4
   * - The trunk's nets and buffers are held from the tree stage's repair
       too
     - That repair could still put a buffer on a trunk net (CC-13).
     - 39abcaa; clean-4
   * - GDS files are written without dates
     - Their checksums did not repeat (CC-17).
     - 39abcaa; clean-4
   * - The top's figures in ``runs/signoff.csv`` are recorded once from trial
       d4's build
     - The rebuilt top moved ``excepted_endpoints`` from 2,918 to 2,952 and
       setup from +0.431 to +0.357 ns, and the record check failed on the
       first.
     - 8b1df39

What make signoff runs
----------------------

``make signoff`` rebuilds every level from a clean checkout to GDS, writes
the hand-off views and signs both levels off. The partition is built first,
and ``signoff`` extracts its routed layout. The partition's ECO round
(``flow/scripts/eco.tcl``) repairs what is left on that extraction, including
a diode at each gate that the stricter antenna deck marks. Its result, the
partition's ``eco`` variant, is extracted again and gives the views that the
top is built on.

The partition's sign-off run then goes on beside the top's flow and the top's
ECO round. That round repairs hold against the SDC's own uncertainty through
the partitions' models, and setup below a margin of 0.2 ns. The top's
sign-off run goes on beside the project's own checks, which are the
four-state run, scan shift through all ten chains, the floorplan check, the
tap report, the hold-buffer share, TopMetal2 spacing, flat timing with every
net's parasitics and the slack per pin group, the hand-off models against
flat timing, the H-tree layers and the stricter antenna deck on both GDS
files.

The sign-off runs compare their figures with ``runs/signoff.csv``, and with
``RECORD=--record`` they write them there. ``build/`` holds every result and
may be a link to a cache folder. The target is not part of CI.

Weaknesses kept at this release
-------------------------------

``signoff/pending`` is empty and no check is waived. The weaknesses below
fail no check.

The hand-off models keep three gaps of the Liberty format, each named with
its term and held to a bound by ``make model-timing`` (integration notes,
Timing models against flat timing, which give the integrator these figures):

- Hold out of a partition reads up to 0.04 ns (fast) and 0.09 ns (slow)
  better through its model than flat timing, and up to 0.05 and 0.11 ns
  through the top's model, because the clock pin is one lumped capacitance.
- The aclk groups of the top's model read up to 0.06 ns better at the slow
  corner. Its ``s_axi_aclk`` pin is characterised at an ideal transition, and
  this term was not split further.
- In shift mode ``rst_n``, bounded by ``set_max_delay
  -ignore_clock_latency``, reads later by the inner clock insertion, up to
  1.7 ns into a partition and 2.9 ns through the top's model.

Our own sign-off is not affected by these gaps. The partitions' outputs end
at the top's registers and ports, which flat timing checks with every net's
parasitics in each ``make signoff``.

The models are written at the transitions that one top gives the partition's
pins. The context widens each time it is renewed, and ``make model-timing``
fails when a new top leaves it. A later top must still renew it with ``make
port-context`` and commit the views again.

The top's clk registers are clocked 0.141 ns after the partitions' mean
insertion at the slow corner and 0.006 ns after it at the fast corner
(clean-4), over the 50 ps that the plan aims at for the slow corner. Read
again with every net's parasitics, the offset still does not bind. The worst
class at the fast corner is scan inside the partitions (+0.062 ns), which the
offset does not move, and the classes it moves pass with room: port links
+0.248 ns and the time bus +0.227 ns of hold at the fast corner, and
+3.169 ns of setup from the top's registers into the partitions at the slow
corner. A balance on global routes (trial h2) missed its own estimate by
0.088 ns in release 1.0, and no run has shown a better balance since, so the
offset stays (design review CC-19).

During global routing the ``s_axi_aclk`` port net stays a clock net. The
aclk clock is defined on the port, so the router reads the port's net as a
clock net whatever is disabled behind it. Typing it as a signal would need
the clock removed during the call, along with every constraint that names
it. The net runs 177 um on TopMetal1 at the south edge to the root buffer,
away from the trunk, and the H-tree layer check would catch a change (design
review CC-11).

The release runs leave the kit's extra DRC rules out at this size, and
clean-4's own top sign-off ran them. Sign-off does not check density at
either level. The clock-pin slew script is not needed, because no SDC limits
the slew on clock paths.
