LEVEL = fhlt_core
NUM_CORES ?= 4
include ../orfs.mk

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
