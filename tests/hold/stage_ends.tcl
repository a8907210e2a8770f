# Hold slack of every end below 1 ns at STAGE_CORNER (fast unless given), on
# one stage's database with that stage's parasitics (placement,
# global_routing or extracted), for the comparison with sign-off's slack on
# the same ends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {$::env(STAGE_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(STAGE_OUT).spef
    read_spef $::env(STAGE_OUT).spef
} else {
    estimate_parasitics -$::env(STAGE_PARASITICS)
}

set out [open $::env(STAGE_OUT) w]
puts $out "end\tslack"
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "fast"}]
foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 1.0] {
    puts $out "[get_full_name [$path_end pin]]\t[format %.4f [sta::time_sta_ui [$path_end slack]]]"
}
close $out
puts "stage_ends: [file tail $::env(STAGE_OUT)] written"
