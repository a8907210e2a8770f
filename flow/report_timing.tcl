source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE), placed, estimated wires, ideal clocks"
puts $report [format "wns %.3f" [worst_slack -max]]
puts $report [format "tns %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns %.3f" [worst_slack -min]]
close $report

report_checks -path_delay max -group_path_count 20 -corner slow -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 1 -corner slow -fields {fanout cap slew} -digits 3 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -corner fast -format end >> $::env(TIMING_REPORT)

# SRAM PIN SLEW
# Slow-corner slew at each slew-limited SRAM pin, worst first.
set slews {}
foreach inst [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MACRO)"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} continue
        set slew [get_property $pin slew_max]
        lappend slews [list $slew [get_full_name $pin]]
    }
}
set report [open $::env(TIMING_REPORT) a]
foreach item [lsort -real -decreasing -index 0 $slews] {
    puts $report [format "sram_pin_slew %.4f %s" {*}$item]
}
close $report

# WORST SETUP SLACK BY UNIT
# Register data pins of each unit, at the slow corner, so that an RTL change
# can be judged by the units it touches.
set units {u_acq_input u_capture_ring u_rate_control g_channel u_mean_scaler u_bin_packer u_bin_fifo
           u_write_arbiter g_bank u_drain u_apb_regs}
foreach unit $units {
    set unit_worst($unit) ""
}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set unit [lindex [split $name "."] 0]
    regsub {\[[0-9]+\]$} $unit "" unit
    if {![info exists unit_worst($unit)]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$unit_worst($unit) eq "" || $slack < [lindex $unit_worst($unit) 0]} {
        set unit_worst($unit) [list $slack $name]
    }
}
set report [open $::env(TIMING_REPORT) a]
foreach unit $units {
    if {$unit_worst($unit) eq ""} {
        puts $report [format "unit_slack %-16s none" $unit]
    } else {
        puts $report [format "unit_slack %-16s %.3f %s" $unit {*}$unit_worst($unit)]
    }
}
close $report
