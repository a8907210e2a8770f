# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# The stock repair after the tree would time the constraints read before it,
# so repair runs in the post hook once they have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC              = $(PROJECT_DIR)/constraints/acq_decimator.sdc

# CLOCK SLEW AND SRAM GATES
# Every size and delay cell of the balance keeps the tree's slew at ss on the
# placement estimate within CLOCK_SLEW_AIM (layout file; 0.30 ns in release
# 3.0), which leaves the rest of the 0.40 ns limit for routed wires. Each
# SRAM clock gate tries the tree nets of its branch whose arrival, with the
# gate's delay at ss, a clock buffer's (ns) and the wire's (ps per mm),
# comes nearest its bank port registers. A pin up to SRAM_GATE_TRIM_RANGE
# early is taken nearly as well, since a delay cell ahead of the gate
# (clkdlybuf4s50_1 the longest) brings it onto them.
export SRAM_GATE_TAPS         = 24
export SRAM_GATE_DELAY        = 0.40
export SRAM_GATE_BUFFER_DELAY = 0.20
export SRAM_GATE_WIRE_DELAY   = 250
export SRAM_GATE_TRIM_RANGE   = 0.90

# REPAIR
# The floorplan's repair keeps the small setup margin. From the tree on,
# repair keeps 2.0 ns of setup slack at ss on placement and global route
# parasitics, so that the scaler's carry chains keep their slack whichever
# way the sizing falls. Release 2.0 kept 3.2 ns. On release 3.0's tree that
# added buffers on paths with slack to spare, 6,700 um2 and 0.6 mW at 100 MHz,
# for no setup at sign-off (0.69 ns at 10 ns either way; run record "Power of
# release 3.0").
export SETUP_SLACK_MARGIN = 0.05
export TREE_SETUP_MARGIN  = 2.0

# HOLD REPAIR
# Each stage repairs hold only at ends below its own margin, which covers the
# largest difference between that stage's fast-corner hold and sign-off's on
# the same ends (Acquisition decimator: specification, Hold repair). Hold
# repair keeps the plain setup margin, since the tree's margin held back
# every hold cell on paths with less setup in hand. The sample inputs take
# their routed loss at the tree stage as well. The margins are measured on
# each layout and set in its layout file.
export HOLD_SLACK_MARGIN  = $(TREE_HOLD_MARGIN)
