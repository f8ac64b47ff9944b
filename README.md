# Fronthaul latency tester core

`fhlt_core` measures the latency of four CPRI option 7 links (64-bit words at
122.88 MHz). Each port stamps 16-byte signatures with the PTP time at the pin
into its transmit payload, finds them again in its receive stream, and keeps
per-stream latency and delay-variation statistics in flip-flops and in two
histogram SRAMs. The top keeps the time of day with rate trim, steps and 1PPS
capture, and gives software an AXI4-Lite register interface at 61.44 MHz. A
274-bit capture stream passes through from west to east. The design is in
IHP SG13G2. The partition `fhlt_port` is hardened once and placed four times
around a cross-shaped spine.

![Routed top fhlt_core](runs/fhlt_core_routed.png)

The picture is the routed top of run clean-4. The bottom row is mirrored so
that every port edge faces out. The spine logic sits in the horizontal arm,
and the AXI4-Lite slave and clock trunk in the vertical arm. The routed
partition is in [runs/fhlt_port_routed.png](runs/fhlt_port_routed.png).

Release 1.1 is signed off. Run clean-4 (`make signoff` in a fresh clone
beside the locked limits) gave SIGNOFF PASS at both levels and passed every
own check of its revision; that revision's tap report left the SRAM clock
pins out, and with them the skew targets are not met in release 1.1 (table
below). Release 1.2, the statistics-pair change made as an ECO on release
1.1's routed partition, is not signed off (release 1.2 record). Release
1.3, ECOs on release 1.2's routed levels for the time-of-day status, the
SRAM clock and the offset between the two clock pins, is signed off at
revision 136a697: run clean-8, `make signoff` in a fresh clone with an
empty `build/`, rebuilt release 1.1 equal to its record, made both ECOs,
gave SIGNOFF PASS at both levels and passed every own check. The clone
was at c970ab5 when the run started and was moved to 136a697, whose only
change is release 1.3's committed views, before the sign-off step that
reads them (release 1.3 record, Run clean-8).

## Targets and results

Targets are the specification's, at the slow corner (1.08 V, 125 C, 5% OCV)
and for hold at the fast corner too. A cell that names another run gives
its commit. The checks behind the figures are in the release records and the
[run table](runs/runs.rst).

| Target | Limit | Release 1.1, run clean-4 (8b1df39) | Release 1.3, run clean-8 (136a697) |
|---|---|---|---|
| Setup / hold, all modes and corners, partition / top | clk 8.138 ns, aclk 16.276 ns | +0.385 / +0.029 ns, +0.357 / +0.088 ns | +0.305 / +0.032 ns, +0.358 / +0.052 ns (with the clocks' 0.2 ns offset) |
| Flat setup / hold, full parasitics | met | func +0.357 / +0.062 ns, shift +3.131 / +0.062 ns | func +0.329 / +0.032 ns, shift +3.131 / +0.032 ns |
| Flat hold by class, fast corner | met | scan +0.062 ns at worst, every other class +0.100 ns or more | other +0.032 ns (an SRAM `B_DIN` pin), scan +0.059 ns, every other class +0.124 ns or more |
| Port budgets, every pin group | met | least setup +0.357 ns, least hold +0.100 ns (both `s_axi_*`) | least setup +0.358 ns, least hold +0.100 ns (both `s_axi_*`) |
| Hand-off models against flat timing | within 20 ps or pessimistic, or a named gap in its bound | 144 rows, no miss, three named gaps | 144 rows, no miss (`clock_pin` at most 117 ps, bound 120 ps); the top's transitions at the partitions' pins lie in the models' context |
| Bench workload (signatures per frame and port, updates lost, TX and pass-through latency) | at least 15, 0, at most 7 and 5 cycles | 15, 0, 5 and 2 cycles | 15, 0, 5 and 2 cycles |
| Die area, top / partition | RTL-freeze outline | 6,840,177 / 1,432,166 um2 | unchanged |
| Partition utilization at the floorplan | 54% | 54.0% (streams4, ec75618) | unchanged (ECO) |
| H-tree tap spread / layers (arm TopMetal1, spine Metal5) | 150 ps / 90% of a net | 14 ps slow, 10 ps fast / arm 98.3 to 99.7%, spine 96.2 to 100% | 13 ps slow, 8 ps fast / arm 98.3 to 99.7%, spine 96.2 to 100% |
| Top registers against the partitions' mean insertion | 50 ps, or the offset with most margin on the worst class | clk 0.141 ns slow, 0.006 ns fast, aclk 0.037 ns slow | not measured again; the top's clk registers' mean is 0.14 ns after the partitions' sinks' mean (slow, tap report) |
| Clock insertion / skew in a partition / skew flat, every sink | 4.6 / 0.5 / 0.8 ns | 3.048 / 1.511 / 1.587 ns slow, 1.374 / 0.712 / 0.722 ns fast: skew not met (SRAM clock pins; release 1.1 rebuilt in clean-5, tap report of 00a2cd5) | 3.053 / 0.339 / 0.352 ns slow, 1.398 / 0.167 / 0.183 ns fast |
| Hold buffers | under 8% of cell area | partition 0.31%, top 0.99% | partition 0.57%, top 1.19% |
| Static IR drop, partition / top grid | 1.5% / 1.0% | 0.061% / 0.373% (4.47 mV) | 0.061% / 0.370% (4.44 mV) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide | no line over 5 um wide |
| DRC (main and extra rules), LVS, stricter antenna deck | clean, ratio 200 | clean at both levels | partition clean (`drc` with the extra rules, `lvs`, stricter antenna deck 0 markers); top `drc` (main rules; the extra rules left out), `lvs` clean, stricter antenna deck 0 markers |
| Coverage, lines / branches | 90% | partition 100 / 99.3%, top 98.6 / 97.8% (clean-1, 3484f9a) | partition 100 / 99.3%, top 98.6 / 97.8% |
| Mutants caught, all modules | at least 26 of 30 a level | partition 29 of 30, top 30 of 30 (clean-1, 3484f9a) | partition 29 of 30, top 30 of 30 |
| Mutants caught, control logic | at least 14 of 20 a level | partition 19 of 20, top 20 of 20 (clean-1, 3484f9a) | partition 19 of 20, top 20 of 20 |
| Scan shift / four-state run | every scan flop / no control output unknown after reset | 22,865 of 22,865 in ten chains / none in 600 cycles | 23,145 of 23,145 (5,402 a partition, 1,537 at the top) / none in 600 cycles |
| Recorded figures | 2% of `runs/signoff.csv` | both levels within | written by build dev-11 (`RECORD=--record`); clean-8 within at both levels |
| Repeatable GDS | equal builds, equal checksums | top as trial d4's, partition as clean-2's and clean-3's without dates | clean-8's routed levels and views equal build dev-11's and dev-12's (GDS and DEF checksums, every view file) |

Release 1.1's coverage and mutant counts are recorded for run clean-1. The
RTL and the benches have not changed since, and clean-4 passed both checks,
but its counts are not recorded. Release 1.3's are run clean-8's.

## Size

The requirements estimate 17,000 cells for a partition and 80,000 in all. At
8 streams a port the partition synthesized to 37,705 cells, mostly the 560
flip-flops of statistics and sequence state that each stream keeps
([partition size](runs/fhlt_port_streams.rst)). The design takes
`STREAMS = 4`, the accepted setting nearest the estimate, and the plan was
corrected to the measured size.

| Placed cells | Estimate | Corrected plan | clean-4 |
|---|---|---|---|
| Partition | 17,000 | about 28,500 | 28,482 |
| Top | about 12,000 | about 12,400 | 12,328 |
| In all | 80,000 | about 126,000 | 126,256 and eight SRAMs |

The RTL and the outline are frozen (integration notes, Outline).

## Commands

The installed `signoff` command is the project's sign-off and is required,
and only its SIGNOFF PASS counts. The build also needs Yosys, Verilator,
Icarus Verilog, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA and
KLayout, with the IHP SG13G2 kit under `PDK_ROOT`. The test command, which
`.ci/run` calls:

    make test

It runs the lock, design, bench, mutant and coverage checks of both levels
of release 1.3 (on the patched copy of the RTL), release 1.1's partition flow
through detailed placement with its gate on macros and supplies, the
floorplan and scan check and the early sign-off.

    make signoff RUN_NAME=clean-8

rebuilds release 1.1 from `rtl/` and checks its layouts against
`runs/release_1_1_layouts.sha256`, applies release 1.2's statistics-pair
ECO (`eco/stats_pair.patch` on a copy of the RTL and bench, the patch on the
routed partition and two ECO rounds) and release 1.3's ECOs
(`eco/time_status.patch` on that copy, `eco/time_status_edits.tcl` on the
routed top, the SRAM clock move on the routed partition, an ECO round at
each level, the top's with a diode beside each partition pin that the
stricter antenna deck marks), writes release 1.3's views, signs off both
levels of release 1.3 and runs the own checks, at 8 threads. It is not part
of CI. Run clean-8 took 5 h 11 min from an empty `build/`. The top's sign-off leaves out the kit's
extra DRC rules, as a release run does at this size, and each partition's
run keeps them. `RECORD=--record` writes
the figures into `runs/signoff.csv`. `make repair-views` writes release 1.3's
hand-off views (release 1.1's and 1.2's stay in `views/release_1_1` and
`views/release_1_2`) and `make model-timing` compares their models with flat
timing. After a change of the top, run `make port-context` and `make views`
and commit both (integration notes, Timing models against flat timing).
Release 1.2's own sign-off configurations, `signoff/fhlt_port_pair.toml`
and `signoff/fhlt_core_pair.toml`, stay in the tree outside the build and
CI; they run at revision 6393ffb (`make signoff` there).

## Open items

- Skew over every clock sink is not met in releases 1.1 and 1.2: 1.511 ns
  within a partition and 1.587 ns flat at the slow corner, against 0.5 and
  0.8 ns, because the partition clocks its SRAMs about 1.4 ns ahead of its
  flip-flops (integration notes, Clocking). Release 1.3 meets both
  (0.339 and 0.352 ns, run clean-8).
- Release 1.2 is not signed off: run clean-5 did not repeat trial e16, its
  partition misses setup by 0.256 ns into `u_stats/sum_latch[18]` and its
  views differ from the committed ones. Its partition's patch ordered some
  cells by their database address, so it could not repeat; release 1.3's
  flow now builds release 1.2's partition with that order fixed, which
  `views/release_1_2` does not show (release 1.2 and 1.3 records).
- Release 1.3's partition frozen check keeps its pins, pin order and
  outline, not its placement: with the start's cells locked, its hold
  repair left no room for the resizes that mend release 1.2's path into
  `u_stats/sum_latch[18]` (trial r4; release 1.3 record, Status).
- A partition view is written from the sign-off extraction only where that
  file is newer than the database (`flow/fhlt_port/Makefile`), so a build
  whose files were given one date falls back to the flow's extraction
  (release 1.3 record, Build dev-12).

Nothing is waived in release 1.1, and these weaknesses fail no check. The
release 1.1 record gives each in full.

- The hand-off models keep three gaps of the Liberty format against flat
  timing, each held to a bound by `make model-timing`. Hold out of a
  partition reads up to 0.04 / 0.09 ns better (fast / slow, 0.05 / 0.11 ns
  through the top's model), the top model's aclk groups 0.06 ns (slow), and
  `rst_n` in shift mode up to 1.7 ns later (2.9 ns through the top's model).
  Our own sign-off times these paths flat.
- The models hold at the transitions of the top they were written for, so a
  later top must renew the context and commit the views again.
- The top's clk registers are clocked 0.141 ns after the partitions' mean
  insertion (slow), over the 50 ps aimed at. It does not bind, and no run
  balanced it better (design review CC-19).
- The `s_axi_aclk` port net stays a clock net in global routing, 177 um on
  TopMetal1 at the south edge (design review CC-11), and one signal
  (`bus_wdata[25]`) has wire on TopMetal1 from the detailed router
  (integration notes, Halos and routing over the block).
- The top's sign-off and the release runs leave the kit's extra DRC rules
  out at this size. They last passed on release 1.2's top (trial e15) and
  are not checked on release 1.3's top. Density is not checked.

## Releases

- Release 1.0, revision 12575fb, run clean-3: [runs/release_1_0.rst](runs/release_1_0.rst).
- Release 1.1, revision 8b1df39, run clean-4: [runs/release_1_1.rst](runs/release_1_1.rst).
- Release 1.2, the statistics-pair change as an ECO on release 1.1's routed partition, not signed off (run clean-5 failed): [runs/release_1_2.rst](runs/release_1_2.rst).
- Release 1.3, the time-of-day status, SRAM clock and clock offset as ECOs on release 1.2, revision 136a697, run clean-8: [runs/release_1_3.rst](runs/release_1_3.rst).
