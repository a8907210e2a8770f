# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# GLOBAL PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# DETAILED PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl
