# Ledger around the repair call of the tree stage, for a build
# whose own scripts may not change: the call is wrapped and the stage's own
# hook is then sourced as it stands.
source $::env(HOLD_LEDGER_SCRIPT)

rename repair_timing_helper hold_ledger_repair_call
proc repair_timing_helper {args} {
    hold_ledger_open tree
    hold_ledger_repair_call {*}$args
    hold_ledger_close tree $::env(HOLD_SLACK_MARGIN)
}

source $::env(FLOW_DIR)/cts_post.tcl
