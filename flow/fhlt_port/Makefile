LEVEL = fhlt_port
NUM_CORES ?= 8
include ../orfs.mk

# Views for fhlt_core, from the routed partition with the flow's extracted SPEF,
# or from its clock tree for an early start of the top (VIEW_STAGE=4_cts)
VIEW_STAGE ?= 6_final
VIEWS = $(WORK_HOME)/views
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
slow_LIBS = $(KIT_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
fast_LIBS = $(KIT_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
typ_LIBS = $(KIT_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	VIEW_ODB=$(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/base/$(VIEW_STAGE).odb \
	VIEW_SDC=$(ROOT)/constraints/fhlt_port_flow.sdc \
	VIEW_SPEF=$(if $(filter 6_final,$(VIEW_STAGE)),$(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/base/6_final.spef) \
	openroad -no_init -threads $(NUM_CORES) -exit $(ROOT)/flow/scripts/write_views.tcl

.PHONY: views
views: $(VIEWS)/fhlt_port.lef $(VIEWS)/fhlt_port_slow.lib $(VIEWS)/fhlt_port_fast.lib $(VIEWS)/fhlt_port_typ.lib

$(VIEWS)/fhlt_port.lef: $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/base/$(VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	VIEW_KIND=lef VIEW_LIBS="$(typ_LIBS)" VIEW_OUT=$@ $(VIEW_RUN) > $(VIEWS)/lef.log 2>&1

$(VIEWS)/fhlt_port_%.lib: $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/base/$(VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	VIEW_KIND=$* VIEW_LIBS="$($*_LIBS)" VIEW_OUT=$@ $(VIEW_RUN) > $(VIEWS)/$*.log 2>&1

PICTURE_WIDTH = 2400
PICTURE_HEIGHT = 1906
