export DESIGN_NAME     = acq_decimator
export DESIGN_NICKNAME = acq_decimator
export PLATFORM        = sky130hd

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# KIT
# The run-time copy of the kit, without the withdrawn SRAM.
export KIT_DIR      ?= $(PROJECT_DIR)/build/kit
export PLATFORM_DIR  = $(KIT_DIR)/platform/sky130hd
export SRAM_MACRO    = sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS = $(KIT_DIR)/sram/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS  = $(KIT_DIR)/sram/gds/$(SRAM_MACRO).gds
# Repair reads the SRAM view without its 40 ps pin limit, which no cell meets.
export ADDITIONAL_LIBS = $(KIT_DIR)/sram/lib/$(SRAM_MACRO)_TT_1p8V_25C_repair.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/acq_decimator.sdc

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# LAYOUT
# The outline, macro places, pin windows, grid and clock columns of each
# layout of the design.
export LAYOUT ?= acq_decimator
include $(FLOW_DIR)/layouts/$(LAYOUT).mk

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
