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
export CLOCK_PAD_EXTRA =
export CLOCK_SLEW_AIM  = 0.30
# The balance corrects each branch and SRAM clock pin by the offset between
# a trial global route and the placement estimate, and chooses the gates'
# sizes once.
export CLOCK_ROUTE_OFFSETS =
export CLOCK_PIN_ROUTE_OFFSETS =
export CLOCK_GATE_WITHIN_AIM = 0
export CLOCK_GATES_LEAD = 0.05
export CLOCK_BRANCH_PLAIN_SIZES =
export TRIM_TAP_SIZES  =
export TRIM_GATE_SIZES =
export CLOCK_TRIM_PAIRS =
export CLOCK_ISSUE_SECOND_PASS = 0
export CLOCK_HANG_MIDPOINT = 0

# HOLD MARGINS
# Largest difference between each stage's fast-corner hold and sign-off's
# on the same ends, measured on this layout (specification, Hold repair).
export TREE_HOLD_MARGIN  = 0.100
export SAMPLE_HOLD_EXTRA = 0.06
export GRT_HOLD_MARGIN   = 0.085
export ECO_HOLD_MARGIN   = 0.090

# ECO
# No tighter slew limit than the constraints' in the ECO round.
export ECO_MAX_TRANSITION =
