# Fronthaul latency tester core

`fhlt_core` measures the latency of four CPRI option 7 links (64-bit words at
122.88 MHz). Each port stamps 16-byte signatures into its transmit payload with
the PTP time at the pin, finds them in its receive stream, and keeps per-stream
latency and delay-variation statistics in flip-flops and in two histogram
SRAMs. The top keeps the time of day with rate trim, steps and 1PPS capture,
and gives software an AXI4-Lite register interface at 61.44 MHz. A 274-bit
capture stream passes through from west to east. The design is in IHP SG13G2,
with the partition `fhlt_port` hardened once and placed four times around a
cross-shaped spine.

![Routed top fhlt_core](runs/fhlt_core_routed.png)

The picture is the routed top of run clean-4: the four partitions, the bottom
row mirrored so that every port edge faces out, the spine logic in the
horizontal arm and the AXI4-Lite slave and clock trunk in the vertical arm.
`runs/fhlt_port_routed.png` shows the routed partition.

**Status: signed off, release 1.1.** Run clean-4 is `make signoff` without
`RECORD` in a fresh clone at revision 8b1df39, placed beside the locked
limits so that the lock check runs. It gave SIGNOFF PASS for both levels,
each on its layout after the ECO round, with the die-area goals of the RTL
freeze, every figure within 2% of the record and every own check passed,
the comparison of the hand-off models with flat timing included. Release 1.1
changes the hand-off timing models (their checks now carry the OCV derates
and are written at the transitions that the top gives), flat timing (every
net with its parasitics) and the top, which was rebuilt on the new models;
see Release 1.1 below. `signoff/pending` is empty.

## Targets and results

Targets are the specification's (slow corner 1.08 V 125 C with 5% OCV, hold at
the fast corner too). Each figure names the run that made it; the records are
in `runs/`, and the figures come from the sign-off run of each level unless
another script is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.138 ns | setup +0.385 ns, hold +0.029 ns, all modes and corners | clean-4, partition sign-off |
| Core and AXI clocks, top | 8.138 and 16.276 ns | setup +0.357 ns, hold +0.088 ns, all modes and corners | clean-4, top sign-off |
| Flat timing, both levels, every net with parasitics | met | func setup +0.357 ns, hold +0.062 ns; shift +3.131 / +0.062 ns | clean-4, `scripts/flat_timing.tcl` |
| Flat hold by class, fast corner | met | scan +0.062, other +0.100, pass-through stations +0.122, TX inputs +0.154, time bus +0.227, RX inputs +0.229, port links +0.248 ns (same in shift) | clean-4, `scripts/flat_timing.tcl` |
| Port budgets | met | every pin group of both levels, setup +0.357 ns (`s_axi_*`) and hold +0.100 ns (`s_axi_*`) at the least (`doc/generated/budgets.rst`) | clean-4, `scripts/flat_timing.tcl` |
| Hand-off models against flat timing | each pin group within 20 ps or pessimistic, or a named gap | 144 rows: checks into the partitions pessimistic; three named gaps of the model format within their bounds (`doc/generated/model_against_flat.rst`) | clean-4, `make model-timing` |
| Signatures per basic frame and port | 15 | 15 | bench workload (STREAMS 4) |
| Updates lost | 0 | 0 | bench workload |
| TX pin-to-pin latency | at most 7 cycles | 5 | every bench run |
| Pass-through pin to pin | at most 5 cycles | 2 | every bench run |
| Placed cells, partition / top / in all | see Size | 28,482 / 12,328 / 126,256 and eight SRAMs | clean-4 |
| Die area, top / partition | RTL-freeze outline | 6,840,177 / 1,432,166 um2 (goals met) | clean-4 |
| Partition utilization at the floorplan | 54% | 54.0% | streams4 |
| Tap spread of the H-tree | 150 ps | 14 ps slow, 10 ps fast | clean-4, `scripts/tap_report.tcl` |
| H-tree layers | arm on TopMetal1, spine on Metal5, each net 90% | arm nets 98.3 to 99.7% on TopMetal1, spine nets 96.2 to 100% on Metal5 | clean-4, `scripts/htree_layers.py` |
| Top registers against the partitions' mean | within 50 ps, or the offset with the most margin on the worst class | clk registers 0.141 ns later (slow), 0.006 ns (fast); aclk registers 0.037 ns later (slow); kept, see Open items | clean-4, tap report |
| Clock insertion | at most 4.6 ns | 3.048 ns slow, 1.374 ns fast (latest register) | clean-4, tap report |
| Skew within a partition | 0.5 ns | 0.271 ns slow, 0.146 ns fast | clean-4, tap report |
| Skew flat | 0.8 ns | 0.346 ns slow, 0.160 ns fast | clean-4, tap report |
| Hold buffers | under 8% of cell area | partition 0.31%, top 0.99% | clean-4, `scripts/hold_buffers.tcl` |
| Static IR drop, partition | 1.5% | 0.061% | clean-4 |
| Static IR drop, top grid | 1.0% | 0.373% (4.47 mV) | clean-4 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | clean-4, `scripts/tm2_spacing.py` |
| Antenna ratio, stricter deck | 200 | no gate over 200 at either level | clean-4, `scripts/antenna_strict.sh` |
| DRC, LVS | clean | both levels clean, kit DRC with main and extra rules, LVS | clean-4 |
| Coverage (partition / top) | 90% lines and branches | 100 / 99.3%, 98.6 / 97.8% | clean-4 |
| Mutants (partition / top) | 26 of 30, 14 of 20 | 29 and 19, 30 and 20 | clean-4 |
| Scan chains | every scan flop shifted | 22,865 of 22,865 through all ten chains of the routed top | clean-4, `scripts/scan_shift.sh` |
| Four-state run | no control output unknown after reset | no control output unknown over 600 cycles | clean-4, `scripts/four_state.sh` |
| Recorded figures | within 2% of `runs/signoff.csv` | both levels pass `record` (the top's figures recorded once from trial d4, see Release 1.1) | clean-4 |
| Repeatable GDS | equal checksums from equal builds | the partition's GDS of builds clean-2 and clean-3, written again without dates, are equal; clean-4's manifest | `scripts/gds_no_date.py` |

## Size

The requirements estimate 17,000 cells for a partition and 80,000 placed
cells in all. The first synthesis, at 8 streams a port, gave 37,705 cells for
the partition, most of them the per-stream statistics and sequence state
(560 flip-flops a stream), which the requirements keep in flip-flops
(run record on partition size). At `STREAMS = 4`, the setting nearest the
estimate within the accepted 4 to 8, the plan was corrected to the measured
size, and nothing is padded or cut:

| Figure | Estimate | Plan corrected after the first synthesis | Measured (clean-4) |
|---|---|---|---|
| Placed cells, partition | 17,000 | about 28,500 | 28,482 |
| Placed cells, top | about 12,000 | about 12,400 | 12,328 |
| Placed cells in all | 80,000 | about 126,000 | 126,256, and eight SRAMs |

## RTL freeze

The RTL is frozen. A later RTL change needs a reason from a report, a review
or a failing test, and gets its own run record. The outline that was measured
at the freeze:

| Figure | Value |
|---|---|
| Die of `fhlt_core` | 3,130 x 2,185.36 um |
| Partition `fhlt_port` (four copies, bottom row mirrored) | 1,480 x 967.68 um |
| Partition utilization at the floorplan / routed | 54.0% / 67.7% |
| Vertical arm between the partition columns | 90 um |
| Horizontal spine between the partition rows | 170 um |
| Ring of standard-cell rows at the die edge | 40 um |
| Other channels between partitions | none |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration per level and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks and report scripts |
| `views/` | committed text views of both levels (LEF, Liberty, SDC, the top's netlist), written by `make views` |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | benches of the own checks (`four_state/`, `scan_shift/`); `tests/cases/` holds the test inputs that the project writes; nothing is taken from elsewhere, so there is no `tests/fixtures/` |

## Tools

The installed `signoff` command is the project's sign-off and is required;
only its SIGNOFF PASS counts as signed off. The build also needs Yosys,
Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`,
platform ihp-sg13g2) and KLayout, and the IHP SG13G2 kit under `PDK_ROOT`.

## Commands

The test command, which CI runs (`.ci/run`):

    make test

It runs the lock, design, bench and mutant checks and the coverage of both
levels, the partition flow through detailed placement with the gate on macros
and supplies, the floorplan and scan check, and the early sign-off of both
levels.

    make signoff RUN_NAME=clean-4

rebuilds every level from a clean checkout to GDS, writes the hand-off views
and signs both levels off. The partition is built, its routed layout
extracted by `signoff`, and its ECO round (`flow/scripts/eco.tcl`) repairs
what is left on that extraction, including a diode at each gate that the
stricter antenna deck marks; the result, the partition's eco variant, is
extracted again and gives the views for the top. The partition's sign-off
run then goes on beside the top's flow and the top's ECO round, which
repairs hold against the SDC's own uncertainty through the partitions'
models and setup below a margin of 0.2 ns, and the top's sign-off run beside
the project's own checks (four-state run, scan shift through all ten chains,
floorplan check, tap report, hold-buffer share, TopMetal2 spacing, flat
timing with every net's parasitics and the slack per pin group, the hand-off
models against flat timing, H-tree layers and the stricter antenna deck on
both GDS files). It is not part of CI. The sign-off runs compare their
figures with `runs/signoff.csv`; with `RECORD=--record` they write them
there. `build/` holds every result and may be a link to a cache folder.

    make model-timing

times the core three ways with the port budgets counted from the clock's
edge: flat, with the partitions' models, and the top's own model in a
wrapper, and writes `build/flat_timing/model_against_flat.rst`; it fails on
a pin group where a model reads more than 20 ps better than flat timing,
unless the gap is one the table names, within its bound, and when the top's
transitions at the partitions' pins leave the context that the models were
written at. `make port-context` renews that context
(`constraints/fhlt_port_context_*.sdc`) from the top; after a change of the
top, run it, then `make views`, and commit both.

    make views

writes the hand-off views of both levels into `build/views/fhlt_port` and
`build/views/fhlt_core` from the layouts after the ECO round: GDS, abstract
LEF, Liberty for the slow, typical and fast corners (one corner a session,
without the ports' driving cell), the final netlist, SPEF per corner from
sign-off's extraction and the SDC of each mode as timing reads it on the
layout, with `build/views/MANIFEST.txt` (size, checksum, revision and
`RUN_NAME`). The Liberty checks carry the SDC's OCV derates and are written at
the top's transitions (integration notes, Timing models against flat
timing); the GDS files carry no date, so equal builds give equal checksums.
`make signoff` builds them. The text views are committed in
`views/`, and each sign-off run compares them with the fresh build (the
`rebuilt` check), so a change that moves a view must commit it again. The
integration notes (`doc/integration.rst`) say how to place and time the block
from them.

## Open items

`signoff/pending` is the authority; it is empty. Weaknesses that no check
fails on:

- The hand-off models keep three gaps of the Liberty format, each named with
  its term and held to a bound by `make model-timing`: hold out of a
  partition reads up to 0.04 ns (fast) and 0.09 ns (slow) better through
  its model than flat timing, and up to 0.05 / 0.11 ns through the top's
  model (the clock pin is one lumped capacitance); the aclk groups of the
  top's model read up to 0.06 ns better at the slow corner (its `s_axi_aclk`
  pin is characterised at an ideal transition; not split further); and in
  shift mode `rst_n`, bounded by `set_max_delay -ignore_clock_latency`, reads
  later by the inner clock insertion (up to 1.7 ns into a partition, 2.9 ns
  through the top's model). The integration notes give the integrator these
  figures. Our own sign-off is not affected: the partitions' outputs end at
  the top's registers and ports, which flat timing checks with every net's
  parasitics in each `make signoff`.
- The models are written at the transitions that one top gives the
  partition's pins. The context widens each time it is renewed, and the check
  fails when a new top leaves it, but a later top must renew it and commit
  the views again (Commands).
- The top's clk registers are clocked 0.141 ns after the partitions' mean
  insertion at the slow corner and 0.006 ns at the fast one (clean-4), over
  the 50 ps that the plan aims at at the slow corner. Read again with every
  net's parasitics, the offset still does not bind: the worst class at the
  fast corner is scan inside the partitions (+0.062 ns), which it does not
  move; the classes it moves pass with room (port links +0.248 ns hold at the
  fast corner, time bus +0.227 ns, and +3.169 ns of setup from the top's
  registers into the partitions at the slow corner). A balance on global
  routes (trial h2) missed its own estimate by 0.088 ns in release 1.0, so no
  run shows a better balance, and the offset stays.
- During global routing the `s_axi_aclk` port net stays a clock net: the
  aclk clock is defined on the port, so the router reads the port's net as a
  clock net whatever is disabled behind it, and typing it as a signal would
  need the clock removed during the call, with every constraint that names
  it. It runs 177 um on TopMetal1 at the south edge to the root buffer,
  away from the trunk; the H-tree layer check would catch a change (design
  review CC-11).
- Sign-off's release run leaves the kit's extra DRC rules out at this size;
  clean-4's top sign-off ran them. Density is not checked by sign-off at
  either level.

No check here is waived. The clock-pin slew script is not needed because no
SDC limits the slew on clock paths.

## Release 1.1

Release 1.1 is revision 8b1df39, built by run clean-4 (`make signoff
RUN_NAME=clean-4` in a fresh clone beside the locked limits, 177 minutes on 8 threads,
exit status 0). On that build:

    signoff run signoff/fhlt_port.toml --release --out build/signoff/fhlt_port_release
    signoff run signoff/fhlt_core.toml --release --out build/signoff/fhlt_core_release

| Level | make signoff (clean-4) | Release run |
|---|---|---|
| `fhlt_port` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| `fhlt_core` | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |
| Own checks | all pass (four-state, scan shift, floorplan, tap report, hold buffers, TopMetal2 spacing, flat timing, models against flat timing, H-tree layers, stricter antenna deck) | |

What changed from 1.0, and why:

| Change | Why | Revision, run |
|---|---|---|
| The partition's and the top's Liberty: each setup and hold check carries the SDC's 5% OCV derates, and the partition's models are written at the transitions that the top gives its pins (`constraints/fhlt_port_context_*.sdc`) | `write_timing_model` leaves the derates out and characterises at ideal transitions, so the 1.0 models read checks into a partition up to 0.15 ns better than flat timing (design review CC-15) | 8faad4f, 4336994; clean-4 |
| The top rebuilt from the floorplan on those models; its LEF is unchanged, its Liberty, SDC and netlist views change | the top is built and repaired with the partition's models; its ECO round repairs against the SDC's own 0.05 ns hold uncertainty (1.0 added 0.2 ns) and setup up to 0.2 ns (a path of the register fabric had 0.014 ns in trial d2) | 39abcaa; trial d4, clean-4 |
| Flat timing with every net's parasitics (`scripts/flat_spef.py`), failing on any driver with a load and no parasitics | 1.0 left the inner part of 181 nets across the partitions' edges and the antenna diodes without parasitics (CC-16) | ca7cdba; clean-4 |
| `make model-timing`: the models against flat timing by pin group | an integrator's timing with the views must agree with the block's own | 39abcaa; clean-4 |
| The trunk held from the tree stage's repair too | CC-13 | 39abcaa; clean-4 |
| GDS files without dates | their checksums never repeated (CC-17) | 39abcaa; clean-4 |
| The top's figures in `runs/signoff.csv` recorded once from trial d4's build | the rebuilt top moved `excepted_endpoints` from 2,918 to 2,952 and setup from +0.431 to +0.357 ns, and the record check failed on the first | 8b1df39 |

The release record is `runs/release_1_1.rst`; the 1.0 record stays in
`runs/release_1_0.rst`. The views of the release are `make views` from that
revision; their text views are the ones committed in `views/`.

## Release 1.0

Release 1.0 is revision 12575fb, built by run clean-3 (`make signoff
RUN_NAME=clean-3` in a fresh clone, 143 minutes on 8 threads, exit
status 0). On that build:

    signoff run signoff/fhlt_port.toml --release --out build/signoff/fhlt_port_release
    signoff run signoff/fhlt_core.toml --release --out build/signoff/fhlt_core_release

| Level | make signoff (clean-3) | Release run |
|---|---|---|
| `fhlt_port` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `fhlt_core` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Own checks | all pass (four-state, scan shift, floorplan, tap report, hold buffers, TopMetal2 spacing, flat timing, H-tree layers, stricter antenna deck) | |

Nothing was open in `signoff/pending`. Its record is `runs/release_1_0.rst`,
and the README at 12575fb lists the weaknesses as they stood then; the views
of that release are `make views` from that revision (their text views were
the ones committed in `views/` there). Release 1.1 replaces it.
