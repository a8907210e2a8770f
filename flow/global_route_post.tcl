# REPAIR ON GLOBAL ROUTES
# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR),
# because it repairs hold together with setup and pads ends that meet the
# margin. Setup keeps the tree stage's margin, hold repair the plain one.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $setup_margin

source [file dirname $::env(FLOW_DIR)]/scripts/hold_ledger.tcl
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
hold_ledger_open grt
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
hold_ledger_close grt $::env(GRT_HOLD_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
# The SRAM's LEF has antenna gate areas only in the kit copy, so nets into the
# macros are repaired here with the rest.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
