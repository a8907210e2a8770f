# SPARE FLIP-FLOPS
# They stay free through the tree builder, which stops on a dont_touch
# register, and take dont_touch now, so that repair keeps their x2 size.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c*_dfrtp_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# CONSTRAINTS ON THE TREE
# Port delays count from the mean arrival at the registers, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

# SETUP AND HOLD REPAIR
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
