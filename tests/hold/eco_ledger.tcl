# Ledger of the ECO round on the routed database, read from the databases
# before and after it, each extracted as the round extracts it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOLD_LEDGER_SCRIPT)
load_design $::env(HOLD_LEDGER_ODB) $::env(HOLD_LEDGER_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_LEDGER_DIR)/eco_$::env(HOLD_LEDGER_SIDE).spef
read_spef $::env(HOLD_LEDGER_DIR)/eco_$::env(HOLD_LEDGER_SIDE).spef

if {$::env(HOLD_LEDGER_SIDE) eq "before"} {
    hold_ledger_open eco
    hold_ledger_save eco $::env(HOLD_LEDGER_DIR)/eco_open.tcl
} else {
    source $::env(HOLD_LEDGER_DIR)/eco_open.tcl
    hold_ledger_close eco $::env(ECO_HOLD_MARGIN)
}
