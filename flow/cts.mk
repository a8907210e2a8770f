# CLOCK TREE
# The skew bound keeps the tree builder from trading skew for slack; port
# budgets are measured from the mean arrival, so a spread tree costs there.
export CTS_ARGS               = -max_skew 0.15 -max_slew 0.15
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# The stock repair after the tree would time the constraints read before it,
# so repair runs in the post hook once they have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC              = $(PROJECT_DIR)/constraints/acq_decimator.sdc

# REPAIR
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.05
