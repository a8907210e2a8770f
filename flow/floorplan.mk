# MACROS
export MACRO_ROW_HALO      = 2
# The stock halo of 40 um would keep the bank request and capture registers
# away from their macros; the channels get blockages of their own.
export MACRO_PLACE_HALO    = 5 5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl

# SCAN
# Synchronizer stages stay plain flops and out of every chain.
export SCAN_EXCLUDE = (^|\.)u_\w*sync\.

# STAGE HOOKS
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/sram_drivers.tcl
