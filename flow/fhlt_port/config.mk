# fhlt_port partition, hardened once and placed four times by fhlt_core

FHLT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FHLT_SCRIPTS = $(FHLT_ROOT)/flow/scripts

export DESIGN_NAME = fhlt_port
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(FHLT_ROOT)/rtl/*.sv))
export SDC_FILE = $(FHLT_ROOT)/constraints/fhlt_port_flow.sdc
export FHLT_SDC = $(SDC_FILE)

# Histogram SRAMs
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export FHLT_SRAM = $(SRAM)

# Both corners in every stage, each with its own wire RC
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.03
export LAYER_PARASITICS_FILE = $(FHLT_SCRIPTS)/port_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8138

# Floorplan
export DIE_AREA = 0 0 1480 967.68
export CORE_AREA = 4.8 3.78 1475.04 963.90
export MAKE_TRACKS = $(FHLT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FHLT_SCRIPTS)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FHLT_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FHLT_SCRIPTS)/port_pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export MACRO_PLACEMENT_TCL = $(FHLT_SCRIPTS)/port_macros.tcl
export FHLT_SRAM_GAP = 90
export FHLT_NORTH_MARGIN = 250
export FHLT_SIDE_LOW = 260
export FHLT_MACRO_HALO = 10
export TAPCELL_TCL = $(FHLT_SCRIPTS)/cut_rows.tcl
export PDN_TCL = $(FHLT_SCRIPTS)/port_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FHLT_SCRIPTS)/port_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FHLT_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
export FHLT_SCAN_CHAINS = clk:0,1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FHLT_SCRIPTS)/port_pre_cts.tcl
export POST_CTS_TCL = $(FHLT_SCRIPTS)/port_post_cts.tcl
export FHLT_SRAM_CLOCK_BUFFER = sg13g2_buf_16

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FHLT_SCRIPTS)/port_pre_grt.tcl
export FHLT_PORT_BUFFER = sg13g2_buf_2
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

