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
once written again without dates.

Not checked by this release: density (sign-off's note "density was not
checked" on both levels), and the inside of the partitions at the top's DRC,
which reads them as black boxes passed by the partition's own run.
