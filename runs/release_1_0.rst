Release 1.0: run clean-3 and the release sign-off
=================================================

Release 1.0 is revision 12575fb. Run clean-3 built it from a fresh clone with
an empty ``build/``, in one call::

   make signoff RUN_NAME=clean-3

on 8 threads (``PORT_THREADS`` and ``CORE_THREADS`` at their defaults), from
2026-12-25 23:19 to 2026-12-26 01:43 UTC (143 minutes), exit status 0. It ran
without ``RECORD``, so both sign-off runs compared their figures with
``runs/signoff.csv``, which holds run clean-2's.

On that build, with the flow, the views and the own checks ended, the two
release runs were::

   signoff run signoff/fhlt_port.toml --release --out build/signoff/fhlt_port_release
   signoff run signoff/fhlt_core.toml --release --out build/signoff/fhlt_core_release

Each wrote to a folder of its own, so that clean-3's sign-off reports stayed
in place. The partition's ran beside clean-3's top sign-off run and the top's
after clean-3's own checks had ended, beside the same run.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Run
     - Verdict
     - Checks
   * - clean-3, ``fhlt_port``
     - SIGNOFF PASS
     - 30 passed; not applicable: lock, frozen, levels, faults
   * - clean-3, ``fhlt_core``
     - SIGNOFF PASS
     - 31 passed; not applicable: lock, frozen, faults
   * - release, ``fhlt_port``
     - SIGNOFF PASS
     - 30 passed, release; not applicable: lock, frozen, levels, faults (506 s)
   * - release, ``fhlt_core``
     - SIGNOFF PASS
     - 31 passed, release; not applicable: lock, frozen, faults (459 s)

The lock check has nothing to compare in a fresh clone, which has no locked
limits beside it; ``signoff lock`` in the working checkout passes. At a
release of over 10,000 cells sign-off leaves the kit's extra DRC rules out
(its note: "the kit's extra rules were not run: this is a release of over
10,000 cells"), so the top's release DRC took 455 s. Clean-3's own top
sign-off ran them.

From the top's release run::

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        42 of 42 items passed, 27 s
   PASS  ir           2 of 2 items passed, 220 s
   PASS  lvs          10 of 10 items passed, 356 s
   PASS  drc          3 of 3 items passed, 455 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fhlt_core: 31 passed; not applicable: lock, frozen, faults

Figures
-------

Both levels' figures are within 2% of ``runs/signoff.csv`` (the ``record``
check). The partition's layout is equal to clean-2's (final DEF and netlist
byte for byte), and the top's to trial t5c's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``fhlt_port``
     - ``fhlt_core``
     - ``fhlt_core`` in clean-2
   * - Setup slack, all modes and corners
     - +0.385 ns
     - +0.392 ns
     - +0.431 ns
   * - Hold slack, all modes and corners
     - +0.029 ns
     - +0.100 ns
     - +0.090 ns
   * - Placed cells
     - 28,482
     - 12,325
     - 12,204
   * - Cell area
     - 653,707 um2
     - 193,571 um2
     - 191,532 um2
   * - Wire length
     - 1,858,210 um
     - 889,151 um
     - 888,802 um
   * - Power
     - 40.6 mW
     - 181.0 mW
     - 180.8 mW
   * - Static IR drop
     - 0.061%
     - 0.375%
     - 0.332%

The own checks of clean-3, run by ``make signoff`` beside the top's sign-off:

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
     - ``PASS``, tap spread 22 ps slow and 17 ps fast, latest register 3.048 / 1.365 ns, skew 0.271 ns in a partition and 0.376 ns flat (slow)
   * - ``scripts/hold_buffers.tcl``
     - ``PASS``, 0.31% in the partition and 1.05% in the top
   * - ``scripts/tm2_spacing.py``
     - ``PASS``, 109 TopMetal2 shapes, none wider than 5 um
   * - ``scripts/flat_timing.tcl``
     - ``PASS``, func setup +0.385 ns and hold +0.059 ns, shift +3.272 / +0.059 ns, every hold class positive
   * - ``scripts/budget_table.py``
     - wrote the pin-group table (``doc/generated/budgets.rst``)
   * - ``scripts/htree_layers.py``
     - ``PASS every trunk net at least 90% on its planned layer``
   * - ``scripts/antenna_strict.sh``
     - 0 gates marked at either level (640 s for the partition, 981 s for the top, 2 threads each)

The 20 worst flat hold endpoints are all scan paths inside the partitions,
in both modes and at both corners: +0.059 to +0.070 ns at the fast corner
and +0.255 to +0.279 ns at the slow one, the same list in func and shift.
With the top's ECO round the TX and RX inputs left the list (+0.163 and
+0.158 ns). Fast corner, func (``HOLD_WORST`` lines, flip-flop suffixes left
out)::

   1 +0.059 scan  u_port0/u_stats/u_seq/check_distance[2]/SCD
   2 +0.059 scan  u_port2/u_stats/u_seq/check_distance[2]/SCD
   3 +0.062 scan  u_port3/u_stats/u_seq/check_distance[2]/SCD
   4 +0.062 scan  u_port1/u_stats/u_seq/check_distance[2]/SCD
   5 +0.064 scan  u_port0/u_stats/u_stats/update_missing[9]/SCD
   6 +0.064 scan  u_port2/u_stats/u_stats/update_missing[9]/SCD
   7 +0.067 scan  u_port0/u_stats/u_stats/update_gap/SCD
   8 +0.067 scan  u_port2/u_stats/u_stats/update_gap/SCD
   9 +0.067 scan  u_port0/u_stats/u_checker/crc_errors[25]/SCD
   10 +0.067 scan  u_port2/u_stats/u_checker/crc_errors[25]/SCD
   11 +0.067 scan  u_port3/u_stats/u_stats/update_missing[9]/SCD
   12 +0.067 scan  u_port1/u_stats/u_stats/update_missing[9]/SCD
   13 +0.070 scan  u_port3/u_stats/u_stats/update_gap/SCD
   14 +0.070 scan  u_port3/u_stats/u_checker/crc_errors[25]/SCD
   15 +0.070 scan  u_port1/u_stats/u_stats/update_gap/SCD
   16 +0.070 scan  u_port1/u_stats/u_checker/crc_errors[25]/SCD
   17 +0.070 scan  u_port0/u_stats/u_checker/crc_errors[29]/SCD
   18 +0.070 scan  u_port2/u_stats/u_checker/crc_errors[29]/SCD
   19 +0.070 scan  u_port1/u_stats/u_stats/g_stats[1].stats_q[228]/SCD
   20 +0.070 scan  u_port3/u_stats/u_stats/g_stats[1].stats_q[228]/SCD

Each class at its worst, fast corner, both modes (ns): scan +0.059, other
(the top's AXI4-Lite slave) +0.100, port links +0.144, RX inputs +0.158, TX
inputs +0.163, pass-through stations +0.188, time bus +0.201. At the slow
corner every class is at +0.255 ns or more.

The views' manifest (``build/views/MANIFEST.txt``) names run clean-3 and
revision 12575fb with a clean tree, and lists 22 files. Sign-off's rebuilt
check found every committed view equal to the fresh build (6 of 6 for the
partition, 7 of 7 for the top). The GDS files differ from earlier builds in
their header's date only.

Not checked by this release: density (sign-off's note "density was not
checked" on both levels), and the inside of the partitions at the top's DRC,
which reads them as black boxes passed by the partition's own run.

Nothing was open in ``signoff/pending``. The weaknesses known at this release
are the open items listed at revision 12575fb. The views of the release are
``make views`` from that revision, and their text views are the ones
committed in ``views/`` there. Release 1.1 replaces this release.
