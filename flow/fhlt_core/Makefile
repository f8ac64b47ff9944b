LEVEL = fhlt_core
NUM_CORES ?= 4
include ../orfs.mk

PICTURE_WIDTH = 2400
PICTURE_HEIGHT = 1989
