# OUTLINE
# Derived from the depth-15 synthesis in the floorplan size record. The core
# keeps 12 sites and two rows from the die edge on each side.
export DIE_AREA  = 0 0 2476.64 1651.04
export CORE_AREA = 5.52 5.44 2471.12 1645.60

# North-east corner kept free for the chip's process monitor.
export KEEPOUT_SIZE = 150

# MACROS
export MACRO_WEST_OFFSET   = 60
export MACRO_CHANNEL       = 58
export MACRO_OUTER_CHANNEL = 120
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
