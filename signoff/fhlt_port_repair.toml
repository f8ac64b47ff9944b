# Release 1.3 of the CPRI port partition: the SRAM clock branch moved onto
# the registers' latency as an ECO on release 1.2's routed partition, signed
# off against the same limits
include = "signoff/fhlt_port.limits.toml"
design = "eco/repair/fhlt_port.json"

# The layout after its ECO round; variant=sram_clock reads the move before the round
[vars]
variant = "repair"

# The partition's RTL is release 1.2's, so its synthesis is too
[files]
synth = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/pair/1_2_yosys.v"
odb = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/$variant/6_final.odb"
gds = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/$variant/6_final.gds"

# Release 1.2's partition is the start. The SRAM clock buffer takes its input
# from a net of the register tree, so the clock tree changes at that pin.
[frozen]
start = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/pair/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the SRAM clock buffer moves from the clock port's net to a net of the register tree, which changes the tree at one pin; the ECO round adds and resizes cells, and its hold repair moves a few start cells to make room, so the partition keeps its pins, their order and its outline, which are what the top sees"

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
committed = "views/release_1_3/fhlt_port/fhlt_port.lef"
built = "build/views_repair/fhlt_port/fhlt_port.lef"

[[rebuilt]]
committed = "views/release_1_3/fhlt_port/fhlt_port_*.lib"
built = "build/views_repair/fhlt_port/fhlt_port_*.lib"

[[rebuilt]]
committed = "views/release_1_3/fhlt_port/fhlt_port_*.sdc"
built = "build/views_repair/fhlt_port/fhlt_port_*.sdc"
