# GLOBAL ROUTING
# The layer adjustments are set just before global routing, because the
# placer reads them too and would inflate the cells.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The stock antenna repair after global routing has no ratio margin, and its
# timing repair pads hold at ends that meet the margin, so the post hook
# repairs both instead.
export SKIP_ANTENNA_REPAIR     = 1
export SKIP_INCREMENTAL_REPAIR = 1

# ECO
# The routed database gets one more repair round when hold at the fast
# corner reads below ECO_HOLD_MARGIN (layout file) on extracted wires.
