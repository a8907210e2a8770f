# OUTLINE
# Derived from the depth-15 synthesis at 45% utilization in the floorplan size
# record. The core keeps 12 sites and two rows from the die edge on each side.
export DIE_AREA  = 0 0 2476.64 1651.04
export CORE_AREA = 5.52 5.44 2471.12 1645.60
export FLOORPLAN_UTILIZATION = 43.5 46.5

# North-east corner kept free for the chip's process monitor.
export KEEPOUT_SIZE = 150

# MACROS
export MACRO_WEST_OFFSET   = 60
export MACRO_CHANNEL       = 58
export MACRO_NORTH_CHANNEL = 120
export MACRO_SOUTH_CHANNEL = 120

# PLACEMENT
# Target density of the global placer.
export PLACE_DENSITY = 0.55

# PINS
# drain_ready stands at the top of the spine, where the north read bus meets
# the drain column, and the other drain pins within DRAIN_PIN_WINDOW of it.
export PIN_INSET        = 20
export DRAIN_READY_AT   = top
export DRAIN_PIN_WINDOW = 300
export SOUTH_PIN_WINDOW = 20 760

# POWER GRID
export GRID_MET4_PITCH  = 27.14
export GRID_MET4_OFFSET = 13.57
export GRID_MET5_PITCH  = 27.2
export GRID_MET5_OFFSET = 13.6

# CLOCK COLUMNS
# Branches split at the channel centres, and the drain column lies east of
# the last macro. A unit narrower than CLOCK_UNIT_SPAN takes one branch.
# No branch stands in an outer channel.
export CLOCK_COLUMNS   = west centre_west centre_east east drain
export CLOCK_UNIT_SPAN = 400
export CLOCK_CHANNEL_BRANCHES =
export CLOCK_TAPS =
# The west branch stands 0.4 to 0.7 ns before the target at its fastest
# setting, and only the stronger delay cells reach that far within the aim.
export CLOCK_PAD_EXTRA = clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2
export CLOCK_SLEW_AIM  = 0.30
# CLOCK BALANCE
# Route offsets of the balance (branch:ns) and of the SRAM clock pins
# (bank:pin:port:issue, ns): the routed figure less the placement
# estimate's on the final database (make clock-calibration), the mean of
# two routed builds of this tree, flow-51a14 and flow-51a15.
export CLOCK_ROUTE_OFFSETS = centre_west:0.073 gates:-0.009 west:-0.041 centre_east:0.129 east:0.150 drain:0.178
export CLOCK_PIN_ROUTE_OFFSETS = \
  0:clk0:-0.064:-0.064 0:clk1:0.116:-0.034 1:clk0:0.060:0.060 1:clk1:-0.015:-0.072 \
  2:clk0:0.007:0.007 2:clk1:-0.037:-0.029 3:clk0:0.010:0.010 3:clk1:-0.043:-0.013 \
  4:clk0:0.055:0.055 4:clk1:0.120:-0.032 5:clk0:0.029:0.029 5:clk1:0.054:0.009 \
  6:clk0:-0.001:-0.001 6:clk1:-0.011:-0.013 7:clk0:-0.081:-0.081 7:clk1:-0.022:-0.001
# The derivative's balance settings (its layout file gives the reasons).
# The other branches are balanced 50 ps before the gates branch at its
# fastest (specification, Clock trees of release 5.1).
export CLOCK_GATE_WITHIN_AIM = 1
export CLOCK_GATES_LEAD = 0.05
export CLOCK_BRANCH_PLAIN_SIZES = 16 12 8 6
export TRIM_TAP_SIZES  = 2 4 8 16
export TRIM_GATE_SIZES = 4 2
export CLOCK_TRIM_PAIRS = clkdlybuf4s25_1+clkdlybuf4s15_1 clkdlybuf4s25_1+clkdlybuf4s18_1 \
  clkdlybuf4s25_1+clkdlybuf4s25_1 clkdlybuf4s18_1+clkdlybuf4s15_1
export CLOCK_ISSUE_SECOND_PASS = 1
export CLOCK_HANG_MIDPOINT = 1
# An SRAM pin more than this (ns) off its registers after the delay cells
# hangs again. The routed pins of this layout read within the tree stage's
# calibrated offsets (flow-51a16: worst pin 0.134 ns at the tree stage,
# 0.089 ns routed).
export CLOCK_REHANG_LIMIT = 0.12
# A FIFO gate tree still early of the gate target takes a clkbuf_2 ahead of
# its gate.
export CLOCK_GATE_PADS = clkbuf_2
# The bank port registers of banks 3 and 7 straddle the centre-east and east
# columns, and their clk0 gates stand at x 2,122 um, 0.9 to 1.05 mm from any
# centre-east net (0.46 and 0.53 ns late on their own branch's nets). Their gates may take a
# net or a feed of any branch.
export CLOCK_SRAM_ANY_BRANCH = 1

# HOLD MARGINS
# Largest difference between each stage's fast-corner hold and sign-off's
# on the same ends, measured on this layout (specification, Hold repair).
export TREE_HOLD_MARGIN  = 0.100
export SAMPLE_HOLD_EXTRA = 0.06
export GRT_HOLD_MARGIN   = 0.085
export ECO_HOLD_MARGIN   = 0.090

# PORT BUFFERS
export PORT_BUFFER_PORTS =

# ECO
# The ECO round repairs slew to 0.90 ns on the flow's extraction, since
# sign-off read three pins at 1.109 ns at ss on bank 5's clk1 gate enable
# where the flow read them within the 1.0 ns limit (signoff-50a5).
export ECO_MAX_TRANSITION = 0.90
