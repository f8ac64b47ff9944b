LEVEL = fhlt_port
NUM_CORES ?= 8
include ../orfs.mk

# Views for fhlt_core, from the routed partition, or from its clock tree for an
# early start of the top (VIEW_STAGE=4_cts)
VIEW_STAGE ?= 6_final
VIEWS = $(WORK_HOME)/views
slow_LIBS = $(slow_KIT_LIBS)
fast_LIBS = $(fast_KIT_LIBS)
typ_LIBS = $(typ_KIT_LIBS)

# A routed view is written from the layout after the ECO round, with the
# extraction of its corner from a signoff run on that layout (newer than
# 6_final.odb), or else the flow's nominal one.
SIGNOFF_SPEF ?= $(ROOT)/build/signoff/$(LEVEL)_eco/parasitics
VIEW_VARIANT ?= $(if $(filter 6_final,$(VIEW_STAGE)),eco,base)
VIEW_DB = $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(VIEW_VARIANT)/$(VIEW_STAGE).odb
view_spef = $(if $(filter 6_final,$(VIEW_STAGE)),$(or \
	$(shell test $(SIGNOFF_SPEF)/$($(1)_CORNER).spef -nt $(VIEW_DB) && echo $(SIGNOFF_SPEF)/$($(1)_CORNER).spef), \
	$(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(VIEW_VARIANT)/6_final.spef))
VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEW_ODB=$(VIEW_DB) \
	VIEW_SDC=$(ROOT)/constraints/fhlt_port_flow.sdc \
	openroad -no_init -threads $(NUM_CORES) -exit $(ROOT)/flow/scripts/write_views.tcl

.PHONY: views
views: $(VIEWS)/fhlt_port.lef $(VIEWS)/fhlt_port_slow.lib $(VIEWS)/fhlt_port_fast.lib $(VIEWS)/fhlt_port_typ.lib

$(VIEWS)/fhlt_port.lef: $(VIEW_DB)
	mkdir -p $(VIEWS)
	VIEW_KIND=lef VIEW_LIBS="$(typ_LIBS)" VIEW_OUT=$@ $(VIEW_RUN) > $(VIEWS)/lef.log 2>&1

# Each model is written at the input transitions that the top gives the
# partition's pins at its corner (the context constraints, from flat timing
# with the models by scripts/port_context.py). Releases 1.1 and 1.2 keep the
# context that their top was built on; release 1.3's views take the one of
# release 1.3's top (CONTEXT_DIR=constraints).
CONTEXT_DIR ?= $(ROOT)/constraints/release_1_1
$(VIEWS)/fhlt_port_%.lib: $(VIEW_DB) $(CONTEXT_DIR)/fhlt_port_context_%.sdc
	mkdir -p $(VIEWS)
	VIEW_KIND=$* VIEW_LIBS="$($*_LIBS)" VIEW_SPEF=$(call view_spef,$*) VIEW_OUT=$@ \
	  VIEW_CONTEXT=$(CONTEXT_DIR)/fhlt_port_context_$*.sdc $(VIEW_RUN) > $(VIEWS)/$*.log 2>&1

PICTURE_WIDTH = 2400
PICTURE_HEIGHT = 1906
