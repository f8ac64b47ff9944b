# Top level of the fronthaul latency tester core
include = "signoff/fhlt_core.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
