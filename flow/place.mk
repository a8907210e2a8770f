# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# GLOBAL PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# DETAILED PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl

# SPARE CELLS
# Inserted after global placement, before repair and legalization. Every
# register lies within SPARE_REACH of a cluster, the drain_ready control
# registers within SPARE_DRAIN_READY and scaler stage 4 within SPARE_STAGE4,
# all in um (specification, Spare plan).
export SPARE_REACH       = 150
export SPARE_DRAIN_READY = 50
export SPARE_STAGE4      = 120
export PRE_RESIZE_TCL    = $(FLOW_DIR)/spares.tcl
