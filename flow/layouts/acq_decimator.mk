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
# The west branch stood 0.67 ns before the target at its fastest setting in
# cts-50a1, and only the stronger delay cells reach that far within the aim.
export CLOCK_PAD_EXTRA = clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2
export CLOCK_SLEW_AIM  = 0.30
# CLOCK BALANCE
# Route offsets of the balance (branch:ns) and of the SRAM clock pins
# (bank:pin:port:issue, ns), the routed figure less the placement
# estimate's on the final database (make clock-calibration) of flow-50a2,
# the 5.0 tree before calibration. The trial global route overstated them
# unevenly there (west 0.078 against -0.041, gates 0.113 against -0.029).
export CLOCK_ROUTE_OFFSETS = centre_west:0.071 gates:-0.029 west:-0.041 centre_east:0.113 east:0.138 drain:0.129
export CLOCK_PIN_ROUTE_OFFSETS = \
  0:clk0:-0.046:-0.046 0:clk1:0.024:-0.110 1:clk0:0.050:0.050 1:clk1:-0.051:-0.093 \
  2:clk0:0.009:0.009 2:clk1:0.004:0.019 3:clk0:-0.002:-0.002 3:clk1:-0.084:-0.051 \
  4:clk0:-0.034:-0.034 4:clk1:0.026:-0.109 5:clk0:0.023:0.023 5:clk1:0.023:-0.004 \
  6:clk0:-0.004:-0.004 6:clk1:0.056:0.056 7:clk0:0.011:0.011 7:clk1:0.087:0.108
# The derivative's balance settings (its layout file gives the reasons).
export CLOCK_GATE_WITHIN_AIM = 1
export CLOCK_GATES_LEAD = 0.0
export CLOCK_BRANCH_PLAIN_SIZES = 16 12 8 6
export TRIM_TAP_SIZES  = 2 4 8 16
export TRIM_GATE_SIZES = 4 2
export CLOCK_TRIM_PAIRS = clkdlybuf4s25_1+clkdlybuf4s15_1 clkdlybuf4s25_1+clkdlybuf4s18_1 \
  clkdlybuf4s25_1+clkdlybuf4s25_1 clkdlybuf4s18_1+clkdlybuf4s15_1
export CLOCK_ISSUE_SECOND_PASS = 1
export CLOCK_HANG_MIDPOINT = 1
# A FIFO gate tree still early of the gate target takes a clkbuf_2 ahead of
# its gate.
export CLOCK_GATE_PADS = clkbuf_2
# The bank port registers of banks 3 and 7 straddle the centre-east and east
# columns, and their clk0 gates stand at x 2,122 um, 0.9 to 1.05 mm from any
# centre-east net (0.46 and 0.53 ns late in cts-50a1). Their gates may take a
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
