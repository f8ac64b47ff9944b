# Release 1.3 of the top: the time-of-day status repair as an ECO on release
# 1.2's routed top, with the partition's release 1.3 inside
include = "signoff/fhlt_core.limits.toml"
design = "eco/repair/design.json"

# aclk comes from the system with its rising edges on every second clk edge
related_clocks = [["clk", "aclk"]]

# The layout after its ECO round; variant=patch reads the patch before the round
[vars]
variant = "repair"

[files]
synth = "build/fhlt_core/results/ihp-sg13g2/fhlt_core/repair/1_2_yosys.v"
odb = "build/fhlt_core/results/ihp-sg13g2/fhlt_core/$variant/6_final.odb"
gds = "build/fhlt_core/results/ihp-sg13g2/fhlt_core/$variant/6_final.gds"

# Release 1.2's top, which is release 1.1's after its ECO round, is the
# start. The patch adds one gate and removes none.
[frozen]
start = "build/fhlt_core/results/ihp-sg13g2/fhlt_core/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch adds one gate, with buffers that keep its loads off the existing drivers, and no register; the ECO round adds and resizes cells"

# The kit's extra DRC rules ran for 103 minutes on release 1.2's top (trial
# e15) and for over two hours in run clean-6, a third of make signoff. The
# top is checked as at a release, which leaves them out above 10,000 cells,
# and each partition's own run keeps them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/fhlt_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhlt_core_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "fhlt_port"
lef = "build/fhlt_port/views_repair/fhlt_port.lef"
gds = "build/fhlt_port/results/ihp-sg13g2/fhlt_port/repair/6_final.gds"
lib = { slow = "build/fhlt_port/views_repair/fhlt_port_slow.lib", typical = "build/fhlt_port/views_repair/fhlt_port_typ.lib", fast = "build/fhlt_port/views_repair/fhlt_port_fast.lib" }
report = "build/signoff/fhlt_port_repair/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow"

# Scan ports in both modes, and the functional budgets again for the shift mode
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["p*_txi_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["p*_txo_*"]
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["p*_rxi_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["cap_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["cap_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in test mode the reset pins drive the domain resets directly, and they are held inactive while a pattern shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin is synchronized in its own domain on both edges before it reaches a register; s_axi_aresetn also gates the slave's READY and VALID outputs, on a path without a register"

[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
reason = "1PPS is an outside asynchronous pin"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection attributes are ignored by this slave"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the slave decodes byte address bits 15:2 and takes the bytes of a write from WSTRB"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR and never EXOKAY, so bit 0 of each response is 0"

# Hand-off views: the committed text views equal the ones that make views builds
[[rebuilt]]
committed = "views/release_1_3/fhlt_core/fhlt_core.lef"
built = "build/views_repair/fhlt_core/fhlt_core.lef"

[[rebuilt]]
committed = "views/release_1_3/fhlt_core/fhlt_core_*.lib"
built = "build/views_repair/fhlt_core/fhlt_core_*.lib"

[[rebuilt]]
committed = "views/release_1_3/fhlt_core/fhlt_core_*.sdc"
built = "build/views_repair/fhlt_core/fhlt_core_*.sdc"

[[rebuilt]]
committed = "views/release_1_3/fhlt_core/fhlt_core.v"
built = "build/views_repair/fhlt_core/fhlt_core.v"
