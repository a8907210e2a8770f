# CLOCK TREE
# Read from the clock tree stage on; the placement stages do not use them.
export PRE_CTS_TCL       = $(FLOW_DIR)/cts_pre.tcl
export HOLD_SLACK_MARGIN = 0.15

# GLOBAL ROUTING
# The layer adjustments are set just before global routing, because the
# placer reads them too and would inflate the cells.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
