proc env_or { name default } {
    if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
    return $default
}

set out [file normalize $::env(SYNTH_OUT)]
file mkdir $out
set_thread_count [env_or SYNTH_THREADS 8]

# LIBRARIES
# The slow corner goes first and sets the units; the SRAM's view comes last.
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef $::env(SYNTH_TECH_LEF) $::env(SYNTH_CELL_LEF) $::env(SYNTH_MACRO_LEF)

# Flops with a scan twin only, since the flow swaps them after the floorplan.
# Scan, enable and negative-edge flops and plain latches stay out.
set_dont_use [concat $::env(SYNTH_DONT_USE) {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
    sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
}]

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -parameter BIN_FIFO_DEPTH=$::env(BIN_FIFO_DEPTH) {*}$::env(SYNTH_RTL)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if { [env_or SYNTH_HIERARCHY 0] } {
    set_keep_hierarchy -all
}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

if { [env_or SYNTH_HIERARCHY 0] } {
    write_netlist $out/$::env(SYNTH_TOP).v
} else {
    write_netlist -flat $out/$::env(SYNTH_TOP).v
    write_register_record -flat $out/registers.tsv
}
