# OUTLINE
# The largest 3:2 die at which release 3.0's synthesized cells, their scan
# twins, the SRAM pin drivers, the taps and the macros fill at least 60% of
# the core less the keep-out (scripts/derive_die.py --utilization 0.60
# --at-least): 520 rows.
export DIE_AREA  = 0 0 2138.08 1425.28
export CORE_AREA = 5.52 5.44 2132.56 1419.84
export FLOORPLAN_UTILIZATION = 60.0 61.5

export KEEPOUT_SIZE = 150

# MACROS
# 40 um channels hold only the facing side-edge pins and their drivers. The
# east strip takes the rest of the width and carries both read buses. The
# north channel leaves a band for the north bus between the north-east
# macro's top and the keep-out.
export MACRO_WEST_OFFSET   = 20
export MACRO_CHANNEL       = 40
export MACRO_NORTH_CHANNEL = 190
export MACRO_SOUTH_CHANNEL = 100

# PLACEMENT
# Target density of the global placer.
export PLACE_DENSITY = 0.55

# PINS
# The drain stands at the east end of the spine, with drain_ready at the
# spine's middle and the other drain pins within DRAIN_PIN_WINDOW of it.
export PIN_INSET        = 20
export DRAIN_READY_AT   = middle
export DRAIN_PIN_WINDOW = 140
export SOUTH_PIN_WINDOW = 20 760

# POWER GRID
export GRID_MET4_PITCH  = 27.14
export GRID_MET4_OFFSET = 13.57
export GRID_MET5_PITCH  = 27.2
export GRID_MET5_OFFSET = 13.6

# PERIOD
# The derivative is closed at the 75 MHz grade's period, with no 100 MHz
# margin.
export ACQ_PERIOD_NS = 13.333

# CLOCK COLUMNS
# No logic stands east of the last macro, so the last column, from the
# centre of the east channel to the core edge, holds the drain. The APB
# block sits in the south channel beside its pins, with the acquisition
# registers that it reads, which take a branch of their own there.
export CLOCK_COLUMNS   = west centre_west centre_east drain
export CLOCK_UNIT_SPAN = 400
export CLOCK_CHANNEL_BRANCHES = south
# The centre branches hang on the second trunk net and the gates on
# the first, which runs past them, instead of the long feed. Branches that
# start 0.8 ns before the latest need the stronger delay cells as well.
export CLOCK_TAPS = centre_west:2 centre_east:2 gates:1
export CLOCK_PAD_EXTRA = clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2
export CLOCK_SLEW_AIM = 0.30
# CLOCK BALANCE
# Route offsets of the balance (branch:ns) and of the SRAM clock pins
# (bank:pin:port:issue, ns): the routed figure less the placement
# estimate's on the final database (make clock-calibration), the mean of
# two routed builds of this tree, flow-51b12 and flow-51b14 (specification,
# Clock balance of the derivative).
export CLOCK_ROUTE_OFFSETS = south:0.111 gates:0.097 centre_west:0.113 west:0.015 centre_east:0.108 drain:0.108
export CLOCK_PIN_ROUTE_OFFSETS = \
  0:clk0:-0.033:-0.033 0:clk1:0.066:0.000 1:clk0:-0.014:-0.014 1:clk1:0.001:0.012 \
  2:clk0:-0.046:-0.046 2:clk1:0.062:0.067 3:clk0:-0.023:-0.023 3:clk1:0.018:0.017 \
  4:clk0:-0.017:-0.017 4:clk1:0.098:0.017 5:clk0:0.000:0.000 5:clk1:-0.004:0.002 \
  6:clk0:-0.016:-0.016 6:clk1:0.060:0.065 7:clk0:0.008:0.008 7:clk1:0.005:0.006
# The FIFO gates and their roots are chosen from settings within the slew
# aim only.
export CLOCK_GATE_WITHIN_AIM = 1
# The other branches are balanced 50 ps before the gates branch at its
# fastest (specification, Clock trees of release 5.1).
export CLOCK_GATES_LEAD = 0.05
# Branch drivers may take the plain inverter or buffer of these sizes as
# well, for steps between the clock cells' sizes.
export CLOCK_BRANCH_PLAIN_SIZES = 16 12 8 6
# An SRAM pin's delay cell is chosen together with the size of its gate
# and of the buffer that feeds the gate.
export TRIM_TAP_SIZES  = 2 4 8 16
export TRIM_GATE_SIZES = 4 2
# Delay cells in series for an SRAM pin whose single cells step past its
# registers (bank 0 clk1: clkdlybuf4s25_1 0.23 ns early, clkdlybuf4s50_1
# 0.12 ns late in cts-41c8).
export CLOCK_TRIM_PAIRS = clkdlybuf4s25_1+clkdlybuf4s15_1 clkdlybuf4s25_1+clkdlybuf4s18_1 \
  clkdlybuf4s25_1+clkdlybuf4s25_1 clkdlybuf4s18_1+clkdlybuf4s15_1
# The read issue registers' delay cell is chosen again after the trims.
export CLOCK_ISSUE_SECOND_PASS = 1
# A second-port SRAM gate is hung midway between its bank port and the
# read issue registers.
export CLOCK_HANG_MIDPOINT = 1
# An SRAM pin more than this (ns) off its registers after the delay cells
# hangs again. This layout's routed pins came out up to 0.03 ns over the
# tree stage's calibrated offsets (flow-51b15: worst pin 0.131 ns at the
# tree stage, bank 7 clk1 0.163 ns routed, over the 0.15 ns bar, at a limit
# of 0.12).
export CLOCK_REHANG_LIMIT = 0.10
# A FIFO gate tree still early of the gate target takes a clkbuf_2 ahead of
# its gate.
export CLOCK_GATE_PADS = clkbuf_2
export CLOCK_SRAM_ANY_BRANCH = 0

# HOLD MARGINS
# Largest difference between each stage's fast-corner hold and sign-off's
# on the same ends, over two builds of the 4.1 tree, flow-41c7 and
# flow-41c11 (specification, Hold margins of the derivative).
export TREE_HOLD_MARGIN  = 0.085
export SAMPLE_HOLD_EXTRA = 0.045
export GRT_HOLD_MARGIN   = 0.045
export ECO_HOLD_MARGIN   = 0.040

# PORT BUFFERS
# Ports whose buffer the timing-driven placement took out get one back in
# the ECO round (flow-50b7 lost drain_ready's).
export PORT_BUFFER_PORTS = drain_ready

# ECO
# The ECO round repairs slew to 0.90 ns on the flow's extraction, since
# sign-off read three pins at 1.056 to 1.065 ns at ss where the flow read
# them within the 1.0 ns limit (signoff-40c11).
export ECO_MAX_TRANSITION = 0.90
