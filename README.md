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

The picture is the routed top of run clean-3: the four partitions, the bottom
row mirrored so that every port edge faces out, the spine logic in the
horizontal arm and the AXI4-Lite slave and clock trunk in the vertical arm.
`runs/fhlt_port_routed.png` shows the routed partition.

**Status: signed off, release 1.0.** Run clean-3 is `make signoff` without
`RECORD` in a fresh clone at revision 12575fb (143 minutes on 8 threads). It
gave SIGNOFF PASS for both levels, each on its layout after the ECO round,
with the die-area goals of the RTL freeze and every figure within 2% of the
record of run clean-2, and every own check passed, the H-tree layers and flat
timing in both modes and at both corners included. `signoff/pending` is
empty. Release 1.0 is that revision, and its release sign-off runs are in the
section Release 1.0 below. Commits after 12575fb change documents and run
records only.

## Targets and results

Targets are the specification's (slow corner 1.08 V 125 C with 5% OCV, hold at
the fast corner too). Each figure names the run that made it; the records are
in `runs/`, and the figures come from the sign-off run of each level unless
another script is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.138 ns | setup +0.385 ns, hold +0.029 ns, all modes and corners | clean-3, partition sign-off |
| Core and AXI clocks, top | 8.138 and 16.276 ns | setup +0.392 ns, hold +0.100 ns, all modes and corners | clean-3, top sign-off |
| Flat timing, both levels | met | func setup +0.385 ns, hold +0.059 ns; shift +3.272 / +0.059 ns | clean-3, `scripts/flat_timing.tcl` |
| Flat hold by class, fast corner | met | scan +0.059, other +0.100, port links +0.144, RX inputs +0.158, TX inputs +0.163, pass-through stations +0.188, time bus +0.201 ns (same in shift) | clean-3, `scripts/flat_timing.tcl` |
| Port budgets | met | every pin group of both levels, setup +0.405 ns (`s_axi_*`) and hold +0.100 ns (`s_axi_*`) at the least (`doc/generated/budgets.rst`) | clean-3, `scripts/flat_timing.tcl` |
| Signatures per basic frame and port | 15 | 15 | bench workload (STREAMS 4) |
| Updates lost | 0 | 0 | bench workload |
| TX pin-to-pin latency | at most 7 cycles | 5 | every bench run |
| Pass-through pin to pin | at most 5 cycles | 2 | every bench run |
| Placed cells, partition / top / in all | see Size | 28,482 / 12,325 / 126,253 (88,317 logic cells) and eight SRAMs | clean-3 |
| Die area, top / partition | RTL-freeze outline | 6,840,177 / 1,432,166 um2 (goals met) | clean-3 |
| Partition utilization at the floorplan | 54% | 54.0% | streams4 |
| Tap spread of the H-tree | 150 ps | 22 ps slow, 17 ps fast | clean-3, `scripts/tap_report.tcl` |
| H-tree layers | arm on TopMetal1, spine on Metal5, each net 90% | arm nets 98.3 to 99.7% on TopMetal1, spine nets 94.2 to 100% on Metal5 | clean-3, `scripts/htree_layers.py` |
| Top registers against the partitions' mean | within 50 ps, or the offset with the most margin on the worst class | clk registers 0.165 ns later (slow), 0.017 ns (fast); aclk registers 0.059 ns later (slow); kept, see Open items | clean-3, tap report |
| Clock insertion | at most 4.6 ns | 3.048 ns slow, 1.365 ns fast (latest register) | clean-3, tap report |
| Skew within a partition | 0.5 ns | 0.271 ns slow, 0.146 ns fast | clean-3, tap report |
| Skew flat | 0.8 ns | 0.376 ns slow, 0.163 ns fast | clean-3, tap report |
| Hold buffers | under 8% of cell area | partition 0.31%, top 1.05% | clean-3, `scripts/hold_buffers.tcl` |
| Static IR drop, partition | 1.5% | 0.061% | clean-3 |
| Static IR drop, top grid | 1.0% | 0.375% (4.50 mV) | clean-3 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | clean-3, `scripts/tm2_spacing.py` |
| Antenna ratio, stricter deck | 200 | no gate over 200 at either level | clean-3, `scripts/antenna_strict.sh` |
| DRC, LVS | clean | both levels clean, kit DRC with main and extra rules, LVS | clean-3 |
| Coverage (partition / top) | 90% lines and branches | 100 / 99.3%, 98.6 / 97.8% | clean-3 |
| Mutants (partition / top) | 26 of 30, 14 of 20 | 29 and 19, 30 and 20 | clean-3 |
| Scan chains | every scan flop shifted | 22,865 of 22,865 through all ten chains of the routed top | clean-3, `scripts/scan_shift.sh` |
| Four-state run | no control output unknown after reset | no control output unknown over 600 cycles | clean-3, `scripts/four_state.sh` |
| Recorded figures | within 2% of `runs/signoff.csv` (run clean-2) | both levels pass `record` | clean-3 |

## Size

The requirements estimate 17,000 cells for a partition and 80,000 placed
cells in all. The first synthesis, at 8 streams a port, gave 37,705 cells for
the partition, most of them the per-stream statistics and sequence state
(560 flip-flops a stream), which the requirements keep in flip-flops
(run record on partition size). At `STREAMS = 4`, the setting nearest the
estimate within the accepted 4 to 8, the plan was corrected to the measured
size, and nothing is padded or cut:

| Figure | Estimate | Plan corrected after the first synthesis | Measured (clean-3) |
|---|---|---|---|
| Placed cells, partition | 17,000 | about 28,500 | 28,482 |
| Placed cells, top | about 12,000 | about 12,400 | 12,325 |
| Placed cells in all | 80,000 | about 126,000 | 126,253 (88,317 logic cells), and eight SRAMs |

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

    make signoff RUN_NAME=clean-3

rebuilds every level from a clean checkout to GDS, writes the hand-off views
and signs both levels off. The partition is built, its routed layout
extracted by `signoff`, and its ECO round (`flow/scripts/eco.tcl`) repairs
what is left on that extraction, including a diode at each gate that the
stricter antenna deck marks; the result, the partition's eco variant, is
extracted again and gives the views for the top. The partition's sign-off run
then goes on beside the top's flow and the top's ECO round, which repairs the
hold of the paths into the partitions against flat timing's figure, and the
top's sign-off run beside the project's own checks (four-state run, scan
shift through all ten chains, floorplan check, tap report, hold-buffer share,
TopMetal2 spacing, flat timing with the slack per pin group, H-tree layers
and the stricter antenna deck on both GDS files). It is not part of CI. The
sign-off runs compare their figures with `runs/signoff.csv`; with
`RECORD=--record` they write them there. `build/` holds every result and may
be a link to a cache folder.

    make views

writes the hand-off views of both levels into `build/views/fhlt_port` and
`build/views/fhlt_core` from the layouts after the ECO round: GDS, abstract
LEF, Liberty for the slow, typical and fast corners (one corner a session,
without the ports' driving cell), the final netlist, SPEF per corner from
sign-off's extraction and the SDC of each mode as timing reads it on the
layout, with `build/views/MANIFEST.txt` (size, checksum, revision and
`RUN_NAME`). `make signoff` builds them. The text views are committed in
`views/`, and each sign-off run compares them with the fresh build (the
`rebuilt` check), so a change that moves a view must commit it again. The
integration notes (`doc/integration.rst`) say how to place and time the block
from them.

## Open items

`signoff/pending` is the authority; it is empty. Weaknesses that no check
fails on:

- The top's clk registers are clocked 0.165 ns after the partitions' mean
  insertion at the slow corner and 0.017 ns at the fast one, over the 50 ps
  that the plan aims at. We keep that offset. The paths that it moves have
  room in flat timing: from the top's registers into the partitions at least
  +3.031 ns of setup (`rst_n`, `tod_*`, `rb_*`), and from the partitions
  into the top's registers +0.144 ns of hold (port links) at the fast corner.
  The TX and RX inputs, which followed it before, are now repaired by the
  top's ECO round against flat timing's figure. A balance on global routes
  (trial h2) missed its own estimate by 0.088 ns and cost the TX inputs
  0.03 ns of hold (run record "Closure").
- During global routing the `s_axi_aclk` port net stays a clock net, so the
  router keeps it on Metal5 and TopMetal1 next to the trunk. In clean-3 it is
  short and every arm net is at 98.3% or more on TopMetal1; the H-tree layer
  check would catch a change (design review CC-11).
- The trunk is kept from timing repair at global routing, before detailed
  routing and in the ECO round, but not in the tree stage (CC-13). Nothing was
  added to the trunk in clean-3.
- Flat timing leaves the SRAM data outputs (256 drivers) and the part inside
  a partition of the 181 nets that cross a partition's edge, the clock stubs
  among them, without parasitics, so it is slightly optimistic on those
  wires. The partition's sign-off times them with its own extraction.
- Sign-off's release run leaves the kit's extra DRC rules out at this size;
  clean-3's top sign-off ran them. Density is not checked by sign-off at
  either level.
- The GDS files carry their date in the header, so they differ between
  builds; DEF, netlists and the committed views are equal byte for byte.

No check here is waived. The clock-pin slew script is not needed because no
SDC limits the slew on clock paths.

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

Nothing is open in `signoff/pending`. The weaknesses above stand with their
figures. The release record is `runs/release_1_0.rst`; the views of the
release are `make views` from that revision, and their text views are the
ones committed in `views/`.
