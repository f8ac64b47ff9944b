# Release 1.2 of the CPRI port partition: the statistics-pair change as an ECO
# on release 1.1's routed partition, signed off against the same limits
include = ["signoff/fhlt_port.limits.toml", "signoff/fhlt_port_pair_except.toml"]
design = "eco/stats_pair/fhlt_port.json"

# The patched layout after its ECO round; variant=patch reads it before the round
[vars]
variant = "pair"

[files]
synth = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/pair/1_2_yosys.v"
odb = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/$variant/6_final.odb"
gds = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/$variant/6_final.gds"

# Release 1.1's partition after its ECO round is the start. The removed gates
# and the new registers and clock gates are listed in the included file, which
# the patch's generator writes.
[frozen]
start = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the removed gates fed only the logic that the patch replaces; the new registers hang on the existing tree, on its leaves or behind their clock gate and the buffers below it, so they are new sinks and cells of the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/fhlt_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhlt_port_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow"

# Partition budgets, derived from the top's
[[timing.port]]
name = ["txi_*"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["txo_*"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["rxi_*"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["cap_in_*"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["cap_out_*"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["rst_n", "port_id*", "tod_*", "rb_*", "irq_port", "scan_*", "test_mode"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top bypasses the partition's registered reset in test mode, so the partition itself has no use for the pin; it stays so that the partition's pins follow the plan"

# Hand-off views: the committed text views equal the ones that make views builds
[[rebuilt]]
committed = "views/release_1_2/fhlt_port/fhlt_port.lef"
built = "build/views_pair/fhlt_port/fhlt_port.lef"

[[rebuilt]]
committed = "views/release_1_2/fhlt_port/fhlt_port_*.lib"
built = "build/views_pair/fhlt_port/fhlt_port_*.lib"

[[rebuilt]]
committed = "views/release_1_2/fhlt_port/fhlt_port_*.sdc"
built = "build/views_pair/fhlt_port/fhlt_port_*.sdc"
