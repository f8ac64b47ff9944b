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

![Placed partition fhlt_port](runs/fhlt_port_placed.png)

The picture is the partition at detailed placement (run streams4): the two
histogram SRAMs along the inner (south) edge with the inner-edge pins in the
gap between them, the TX and RX paths under the port edge and the statistics
in the east half.

**Status: not signed off.** Both levels have been placed at the target clock;
routing, GDS and the full sign-off runs are open items (see Open items).

## Targets and results

Targets are the specification's (slow corner 1.08 V 125 C with 5% OCV, hold at
the fast corner too). Each figure names the run that made it; the run records
are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 122.88 MHz (8.138 ns) | partition setup WNS +0.219 ns at detailed placement | streams4 |
| Signatures per basic frame and port | 15 | 15 | bench workload, STREAMS 8 |
| Updates lost | 0 | 0 | bench workload, STREAMS 8 |
| TX pin-to-pin latency | at most 7 cycles | 5 | every bench run, STREAMS 8 |
| Pass-through pin to pin | at most 5 cycles | 2 | every bench run, STREAMS 8 |
| Placed cells, partition | about 17,000 | 25,620 | streams4 |
| Cells, top | about 12,000 | 9,388 placed | fhlt_core stream8 |
| Partition utilization at start | 54% | 54.0% | streams4 |
| Tap spread of the H-tree | 150 ps | not measured yet | |
| Clock insertion | at most 4.6 ns | not measured yet | |
| Skew within a partition, flat | 0.5 ns, 0.8 ns | not measured yet | |
| Hold buffers | under 8% of cell area | not measured yet | |
| Static IR drop | 2.5% per rail (1.5% partition, 1.0% top) | not measured yet | |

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

The list in `signoff/pending` is the authority. At present:

- the bench has not yet been brought to STREAMS = 4;
- routing, GDS, views from the routed partition, the H-tree and its tap report,
  flat timing and the full sign-off runs are not done yet.
