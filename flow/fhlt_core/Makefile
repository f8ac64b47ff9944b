LEVEL = fhlt_core
NUM_CORES ?= 4
include ../orfs.mk

# Views of the top for chip integration, from the layout after the ECO round
# and its sign-off extraction, one corner a session
VIEWS = $(WORK_HOME)/views
PORT_VIEWS = $(ROOT)/build/fhlt_port/views
VIEW_DB = $(ECO_RESULTS)/6_final.odb
VIEW_SPEF_DIR = $(ROOT)/build/signoff/$(LEVEL)_eco/parasitics
$(foreach corner,$(CORNER_NAMES),$(eval $(corner)_LIBS = $($(corner)_KIT_LIBS) $(PORT_VIEWS)/fhlt_port_$(corner).lib))
# rst_n and pps_in are asynchronous, bounded by set_max_delay in the SDC
VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEW_ODB=$(VIEW_DB) VIEW_CELL=$(LEVEL) \
	VIEW_KEEP_PORTS="rst_n pps_in" \
	VIEW_SDC=$(ROOT)/constraints/fhlt_core_flow.sdc \
	openroad -no_init -threads $(NUM_CORES) -exit $(ROOT)/flow/scripts/write_views.tcl

.PHONY: views
views: $(VIEWS)/fhlt_core.lef $(VIEWS)/fhlt_core_slow.lib $(VIEWS)/fhlt_core_fast.lib $(VIEWS)/fhlt_core_typ.lib

$(VIEWS)/fhlt_core.lef: $(VIEW_DB)
	mkdir -p $(VIEWS)
	VIEW_KIND=lef VIEW_LIBS="$(typ_LIBS)" VIEW_OUT=$@ $(VIEW_RUN) > $(VIEWS)/lef.log 2>&1

$(VIEWS)/fhlt_core_%.lib: $(VIEW_DB) $(VIEW_SPEF_DIR)/slow_1p08V_125C.spef
	mkdir -p $(VIEWS)
	VIEW_KIND=$* VIEW_LIBS="$($*_LIBS)" VIEW_SPEF=$(VIEW_SPEF_DIR)/$($*_CORNER).spef VIEW_OUT=$@ $(VIEW_RUN) > $(VIEWS)/$*.log 2>&1

PICTURE_WIDTH = 2400
PICTURE_HEIGHT = 1989

# Viewer picture of a stage, reduced to 64 colours,
# e.g. make gui_picture GUI_STAGE=5_1_grt PICTURE_KIND=congestion
GUI_STAGE ?= 6_final
PICTURE_KIND ?= routing
GUI_PNG = $(WORK_HOME)/$(GUI_STAGE)_$(PICTURE_KIND).png
.PHONY: gui_picture
gui_picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(RESULTS)/$(GUI_STAGE).odb PICTURE_PNG=$(GUI_PNG) PICTURE_KIND=$(PICTURE_KIND) \
	  openroad -gui -threads $(NUM_CORES) -exit $(ROOT)/flow/scripts/gui_picture.tcl > $(GUI_PNG).log 2>&1
	convert $(GUI_PNG) -colors 64 PNG8:$(GUI_PNG)
