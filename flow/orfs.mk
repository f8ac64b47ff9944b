# One level of the core through the flow, included by each level's Makefile

ROOT := $(abspath $(CURDIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(ROOT)/build/$(LEVEL)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

STAGES = synth floorplan place cts route

.PHONY: $(STAGES) finish elapsed clean_synth clean_floorplan clean_place clean_cts
$(STAGES) elapsed clean_synth clean_floorplan clean_place clean_cts:
	$(ORFS) $@

# The stock merge rule depends on a phony KLayout check, so every call of
# finish streamed the GDS again, with a new date in its header, and a level
# that had been signed off no longer matched its GDS. The GDS is streamed
# here only when the final DEF is newer.
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/base
finish:
	$(ORFS) $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	if [ ! -f $(RESULTS)/6_final.gds ] || [ $(RESULTS)/6_final.def -nt $(RESULTS)/6_final.gds ]; then \
	  $(ORFS) finish; \
	fi

# Any other ORFS target, e.g. make orfs-do-3_3_place_gp
orfs-%:
	$(ORFS) $*

# Layout picture of a stage (PNG, cells coloured by module), e.g. make picture PICTURE_STAGE=3_place
PICTURE_STAGE ?= 3_place
.PHONY: picture
picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(WORK_HOME)/$(PICTURE_STAGE).boxes \
	  openroad -no_init -exit $(ROOT)/flow/scripts/picture_boxes.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(ROOT)/flow/scripts/layout_picture.py \
	  -rd boxes=$(WORK_HOME)/$(PICTURE_STAGE).boxes -rd png_file=$(WORK_HOME)/$(PICTURE_STAGE).png \
	  -rd width=$(PICTURE_WIDTH) -rd height=$(PICTURE_HEIGHT)

# Synthesized netlist alone, for a level whose floorplan waits for other views
.PHONY: netlist
netlist:
	$(ORFS) $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(or $(FLOW_VARIANT),base)/1_2_yosys.v

# ECO round on the routed level, written as FLOW_VARIANT=eco, e.g.
# make -C flow/fhlt_port eco ECO_ANTENNA_RDB=$PWD/build/fhlt_port/eco/strict/antenna_strict.lyrdb
# It reads the parasitics of the level's last sign-off run, so run that first.
# A relative ECO_ANTENNA_RDB counts from the level's folder.
ECO_VARIANT ?= eco
ECO_FROM ?= $(RESULTS)
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)
ECO_PARASITICS ?= $(ROOT)/build/signoff/$(LEVEL)/parasitics
ECO_HOLD_MARGIN ?= 0.0
ECO_ANTENNA_RDB ?=
ECO_DIODE ?= sg13g2_antennanp
ECO_PARTITION_HOLD_UNCERTAINTY ?=
ECO_SETUP_MARGIN ?=
ECO_KEEP_PLACEMENT ?=
ECO_HOLD_MOVES ?=
ECO_CROSSING_SDC ?=
ECO_BLOCK_ODB ?=
.PHONY: eco
eco:
	mkdir -p $(WORK_HOME)/$(ECO_VARIANT)
	ECO_BASE=$(ECO_FROM) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ANTENNA_RDB=$(if $(ECO_ANTENNA_RDB),$(abspath $(ECO_ANTENNA_RDB))) ECO_DIODE=$(ECO_DIODE) \
	  ECO_PARTITION_HOLD_UNCERTAINTY=$(ECO_PARTITION_HOLD_UNCERTAINTY) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_KEEP_PLACEMENT=$(ECO_KEEP_PLACEMENT) ECO_HOLD_MOVES=$(ECO_HOLD_MOVES) ECO_CROSSING_SDC=$(ECO_CROSSING_SDC) \
	  ECO_BLOCK_ODB=$(if $(ECO_BLOCK_ODB),$(abspath $(ECO_BLOCK_ODB))) \
	  ECO_REPORT=$(WORK_HOME)/$(ECO_VARIANT)/eco_report.txt \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	klayout -b -r $(ROOT)/scripts/gds_no_date.py -rd gds=$(ECO_RESULTS)/6_final.gds

# Functional patch on the level after its ECO round, written as FLOW_VARIANT=patch
# PATCH_EDITS is the edit list from scripts/eco_patch.py. The patched level
# then takes an ECO round of its own (ECO_VARIANT, ECO_FROM).
PATCH_FROM ?= eco
PATCH_EDITS ?=
PATCH_BIN_UTIL ?= 0.7
PATCH_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/patch
.PHONY: patch
patch:
	mkdir -p $(WORK_HOME)/patch
	PATCH_BASE=$(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(PATCH_FROM) PATCH_EDITS=$(abspath $(PATCH_EDITS)) \
	  PATCH_REPORT=$(WORK_HOME)/patch/patch_report.txt PATCH_CLOCK=clk PATCH_DIODE=sg13g2_antennanp PATCH_LEAF_FANOUT=8 PATCH_GATE_GROUP=4 PATCH_BIN_UTIL=$(PATCH_BIN_UTIL) PATCH_BUFFER=sg13g2_buf_4 PATCH_CLOCK_BUFFER=sg13g2_buf_8 PATCH_TRUNK_BUFFER=sg13g2_buf_16 PATCH_GATE_LEVELS=6 \
	  $(ORFS) FLOW_VARIANT=patch RUN_SCRIPT=$(ROOT)/flow/scripts/patch.tcl RUN_LOG_NAME_STEM=6_0_patch run
	$(ORFS) FLOW_VARIANT=patch do-6_report
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=patch do-gds
	klayout -b -r $(ROOT)/scripts/gds_no_date.py -rd gds=$(PATCH_RESULTS)/6_final.gds

# SRAM clock branch onto the registers' latency, on a routed partition,
# written as FLOW_VARIANT=SRAM_CLOCK_VARIANT; SRAM_CLOCK_PARASITICS is
# sign-off's extraction of the start
SRAM_CLOCK_FROM ?= eco
SRAM_CLOCK_VARIANT ?= sram_clock
SRAM_CLOCK_PARASITICS ?=
SRAM_CLOCK_LEAD ?= 0.2
SRAM_CLOCK_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(SRAM_CLOCK_VARIANT)
.PHONY: sram_clock
sram_clock:
	mkdir -p $(WORK_HOME)/$(SRAM_CLOCK_VARIANT)
	SRAM_CLOCK_BASE=$(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(SRAM_CLOCK_FROM) \
	  SRAM_CLOCK_PARASITICS=$(abspath $(SRAM_CLOCK_PARASITICS)) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) \
	  SRAM_CLOCK_RADIUS=300 SRAM_CLOCK_FANOUT=8 SRAM_CLOCK_REPORT=$(WORK_HOME)/$(SRAM_CLOCK_VARIANT)/sram_clock_report.txt \
	  $(ORFS) FLOW_VARIANT=$(SRAM_CLOCK_VARIANT) RUN_SCRIPT=$(ROOT)/flow/scripts/sram_clock.tcl RUN_LOG_NAME_STEM=6_0_sram_clock run
	$(ORFS) FLOW_VARIANT=$(SRAM_CLOCK_VARIANT) do-6_report
	cp $(SRAM_CLOCK_RESULTS)/6_1_fill.sdc $(SRAM_CLOCK_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(SRAM_CLOCK_VARIANT) do-gds
	klayout -b -r $(ROOT)/scripts/gds_no_date.py -rd gds=$(SRAM_CLOCK_RESULTS)/6_final.gds

# Libraries and extraction corners of the timing views
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
slow_KIT_LIBS = $(KIT_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
fast_KIT_LIBS = $(KIT_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
typ_KIT_LIBS = $(KIT_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
slow_CORNER = slow_1p08V_125C
fast_CORNER = fast_1p32V_m40C
typ_CORNER = typ_1p20V_25C
CORNER_NAMES = slow typ fast

# Hand-off views for chip integration, in build/views/LEVEL
# They come from the layout after the ECO round and its sign-off extraction,
# with the level's LEF and timing models from its views target. The text
# views start with a line that names their generator, and the constraints of
# each mode are written as timing reads them on the slow corner's extraction.
HANDOFF = $(ROOT)/build/views/$(LEVEL)
HANDOFF_SPEF = $(ROOT)/build/signoff/$(LEVEL)_eco/parasitics
HANDOFF_LOGS = $(WORK_HOME)/handoff
MODES = func shift
GENERATED = Generated by make views (flow/orfs.mk and flow/scripts/write_views.tcl) from the layout after the ECO round. Do not edit.
.PHONY: handoff
handoff: views
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	{ echo "# $(GENERATED)"; cat $(VIEWS)/$(LEVEL).lef; } > $(HANDOFF)/$(LEVEL).lef
	{ echo "// $(GENERATED)"; cat $(ECO_RESULTS)/6_final.v; } > $(HANDOFF)/$(LEVEL).v
	$(foreach corner,$(CORNER_NAMES), \
	  { echo "/* $(GENERATED) */"; cat $(VIEWS)/$(LEVEL)_$(corner).lib; } > $(HANDOFF)/$(LEVEL)_$(corner).lib && \
	  cp $(HANDOFF_SPEF)/$($(corner)_CORNER).spef $(HANDOFF)/$(LEVEL)_$(corner).spef &&) true
	$(foreach mode,$(MODES), \
	  VIEW_KIND=sdc VIEW_CELL=$(LEVEL) VIEW_LIBS="$(slow_LIBS)" VIEW_SPEF=$(HANDOFF_SPEF)/$(slow_CORNER).spef \
	  VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(ROOT)/constraints/$(LEVEL)_$(mode).sdc \
	  VIEW_OUT=$(HANDOFF_LOGS)/$(LEVEL)_$(mode).sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -threads $(NUM_CORES) -exit $(ROOT)/flow/scripts/write_views.tcl > $(HANDOFF_LOGS)/$(mode)_sdc.log 2>&1 && \
	  { echo "# $(GENERATED)"; cat $(HANDOFF_LOGS)/$(LEVEL)_$(mode).sdc; } > $(HANDOFF)/$(LEVEL)_$(mode).sdc &&) true
