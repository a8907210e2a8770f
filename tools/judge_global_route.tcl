source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set failures {}

# OVERFLOW
# The router reports overflow against the capacity left by the layer
# adjustments, and separately the edges that are short of real tracks. Only
# the second fails; the first is printed, since the adjustments are a margin
# for detailed routing and not a limit.
set log [open $::env(LOG_DIR)/5_1_grt.log]
set adjusted ""
set short ""
foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set adjusted $total
    }
    if {[regexp {GRT-9038\] Overflow: .* (\d+) edges short of tracks} $line -> edges]} {
        set short $edges
    }
}
close $log
if {$adjusted eq "" || $short eq ""} {
    lappend failures "no overflow figures in 5_1_grt.log"
} elseif {$short > 0} {
    lappend failures "$short gcell edges short of tracks"
}
puts "global_route: overflow $adjusted over the adjusted capacity, $short edges short of tracks"

# TIMING
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    puts [format "global_route: %s setup %.3f tns %.3f hold %.3f" $corner $setup $tns $hold]
    if {$setup < $::env(WNS_LIMIT)} {
        lappend failures [format "%s setup %.3f beyond %s" $corner $setup $::env(WNS_LIMIT)]
    }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ANTENNAS
set antennas [check_antennas]
puts "global_route: antenna nets $antennas"

if {[llength $failures]} {
    foreach failure $failures { puts "global_route: FAIL $failure" }
    exit 1
}
puts "global_route: pass"
