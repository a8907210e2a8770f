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

# SETUP REPAIR
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $setup_margin

# HOLD REPAIR
# Only ends below the stage's margin are repaired. The sample inputs lose up
# to SAMPLE_HOLD_EXTRA of hold once routed, and have setup to spare here, so
# their minimum input delay is lowered by that much for this repair alone.
source [file dirname $::env(FLOW_DIR)]/scripts/hold_ledger.tcl
set sample_reference [at_mean_arrival acq_clk]
set sample_ports [get_ports {adc_data[*] adc_trig[*]}]
set_input_delay {*}$sample_reference -min [expr {-$::env(SAMPLE_HOLD_EXTRA)}] $sample_ports
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_MARGIN)
hold_ledger_open tree
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
hold_ledger_close tree $::env(TREE_HOLD_MARGIN)
set_input_delay {*}$sample_reference -min 0.0 $sample_ports

detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
