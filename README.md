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

The picture is the routed top (run core-8): the four partitions, the bottom
row mirrored so that every port edge faces out, the spine logic in the
horizontal arm and the AXI4-Lite slave and clock trunk in the vertical arm.
`runs/fhlt_port_routed.png` shows the routed partition.

**Status: not signed off.** The partition `fhlt_port` has SIGNOFF PASS (the
full run of `signoff/fhlt_port.toml` with `--record` on run port-route-3).
The top is routed to GDS but has had no full sign-off run yet, so the design
as a whole is not signed off. The open items are in `signoff/pending` and
below.

## Targets and results

Targets are the specification's (slow corner 1.08 V 125 C with 5% OCV, hold at
the fast corner too). Each figure names the run that made it; the records are
in `runs/`. "port sign-off" is the full `signoff` run of
`signoff/fhlt_port.toml` on run port-route-3 that gave SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.138 ns | setup +0.275 ns, hold +0.030 ns, all modes and corners | port sign-off |
| Core clock, top | 8.138 ns | setup +0.164 ns (flow SDC), hold +0.050 ns; the functional SDC misses the `rst_n` bound by 0.425 ns | core-8 |
| Signatures per basic frame and port | 15 | 15 | bench workload (STREAMS 4) |
| Updates lost | 0 | 0 | bench workload |
| TX pin-to-pin latency | at most 7 cycles | 5 | every bench run |
| Pass-through pin to pin | at most 5 cycles | 2 | every bench run |
| Placed cells, partition | about 17,000 | 28,396 | port sign-off |
| Cells, top | about 12,000 | 12,167 | core-8 |
| Placed cells in all | about 80,000 | 125,751 | port sign-off and core-8 |
| Partition utilization at the floorplan | 54% | 54.0% | streams4 |
| Tap spread of the H-tree | 150 ps | 33 ps slow, 29 ps fast | core-8, tap report |
| Clock insertion | at most 4.6 ns | 3.069 ns slow, 1.422 ns fast | core-8, tap report |
| Skew within a partition | 0.5 ns | 0.292 ns slow, 0.150 ns fast | core-8, tap report |
| Skew flat | 0.8 ns | 0.426 ns slow, 0.197 ns fast | core-8, tap report |
| Hold buffers | under 8% of cell area | partition 0.38%, top 0.06% | port-route-3, core-8 |
| Static IR drop, partition | 1.5% | 0.084% | port sign-off |
| Static IR drop, top | 1.0% | not measured | |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide | core-8 |
| DRC, LVS | clean | partition clean; top kit DRC main rules 0 markers, LVS not run | port sign-off, core-8 |
| Coverage (partition / top) | 90% lines and branches | 100 / 99.3%, 98.6 / 97.8% | port sign-off, bench runs |
| Mutants (partition / top) | 26 of 30, 14 of 20 | 29 and 19, 30 and 20 | port sign-off, bench runs |

The partition is 1.7 times its planned cell count at 4 streams, the smallest
setting the requirements allow (run record on partition size), so the whole
core is about 1.6 times the planned 80,000 placed cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration per level and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks (floorplan, CI gate, four-state run) |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs of the project's own tests |

## Tools

The installed `signoff` command is the project's sign-off and is required;
only its SIGNOFF PASS counts as signed off. The build also needs Yosys,
Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`,
platform ihp-sg13g2) and KLayout, and the IHP SG13G2 kit under `PDK_ROOT`.

## Commands

The test command, which CI runs (`.ci/run`):

    make test

It runs the lock, design, bench and mutant checks of both levels, the partition flow
through detailed placement with the gate on macros and supplies, the
floorplan and scan check and the early sign-off of both levels. The four-state
and scan shift runs are part of `make signoff`, which rebuilds every level from a clean checkout to
GDS and runs `signoff` on each level and the project's own checks. It takes
hours and is not part of CI. `build/` holds every result; it may be a link to a
cache folder.

## Open items

The list in `signoff/pending` is the authority. In short:

- the top has had no full sign-off run; its functional SDC bounds `rst_n` at
  4.0 ns, which the test-mode reset bypasses at the far port links miss by
  0.425 ns in run core-8;
- flat timing across both levels waits for the top's extracted parasitics;
- the AXI4-Lite slave keeps RVALID and BVALID high for up to three aclk edges
  after `s_axi_aresetn` falls (design review CR-3);
- the RTL is not frozen yet, so coverage is not in CI.

No check here is waived. The clock-pin slew script is not needed because no
SDC limits the slew on clock paths.
