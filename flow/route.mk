# GLOBAL ROUTING
# The layer adjustments are set just before global routing, because the
# placer reads them too and would inflate the cells.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The stock antenna repair after global routing has no ratio margin; the post
# hook repairs with one instead.
export SKIP_ANTENNA_REPAIR = 1

# ECO
# The routed database gets one more repair round when hold at the fast
# corner reads below this margin on extracted wires. Sign-off takes its port
# reference at its own mean arrival, which lay up to 0.02 ns from the flow's
# in release 1.2, and hold is aimed at 0.085 ns there.
export ECO_HOLD_MARGIN = 0.12
