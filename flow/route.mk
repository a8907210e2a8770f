# GLOBAL ROUTING
# The layer adjustments are set just before global routing, because the
# placer reads them too and would inflate the cells.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The stock antenna repair after global routing has no ratio margin; the post
# hook repairs with one instead.
export SKIP_ANTENNA_REPAIR = 1
