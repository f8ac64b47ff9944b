# The CPRI port partition, hardened once and placed four times
include = "signoff/fhlt_port.limits.toml"
design = "designs/fhlt_port.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
