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
export GRT_HOLD_MARGIN         = 0.085

# ECO
# The routed database gets one more repair round when hold at the fast
# corner reads below this margin on extracted wires.
export ECO_HOLD_MARGIN = 0.090
