# The CPRI port partition, hardened once and placed four times
include = "signoff/fhlt_port.limits.toml"
design = "designs/fhlt_port.json"

# The layout after the ECO round; variant=base reads the routed one
[vars]
variant = "eco"

[files]
synth = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/base/1_2_yosys.v"
odb = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/$variant/6_final.odb"
gds = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/$variant/6_final.gds"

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
committed = "views/release_1_1/fhlt_port/fhlt_port.lef"
built = "build/views/fhlt_port/fhlt_port.lef"

[[rebuilt]]
committed = "views/release_1_1/fhlt_port/fhlt_port_*.lib"
built = "build/views/fhlt_port/fhlt_port_*.lib"

[[rebuilt]]
committed = "views/release_1_1/fhlt_port/fhlt_port_*.sdc"
built = "build/views/fhlt_port/fhlt_port_*.sdc"
