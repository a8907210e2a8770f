# PORT GROUPS
set groups {
    samples       input  {adc_data[*] adc_trig[*]}
    drain_ready   input  {drain_ready}
    apb_inputs    input  {paddr[*] psel penable pwrite pwdata[*]}
    scan_inputs   input  {scan_in[*]}
    drain_outputs output {drain_data[*] drain_tag[*] drain_valid}
    apb_outputs   output {prdata[*] pready pslverr}
    scan_outputs  output {scan_out[*]}
}

# DESIGN
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(REPORT_DESIGN)

# PARASITICS AND CONSTRAINTS
# The tree is built, so the port delays count from the mean arrival at the
# port registers, as in sign-off. The parasitics come first, because the
# constraints pick the reference register from the timed arrivals.
read_spef $::env(REPORT_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK OF EACH GROUP
set grade $::env(REPORT_GRADE)
set corner $::env(REPORT_CORNER)
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    set line [format "port_report %s %s %-14s" $grade $corner $group]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        if {![llength $paths]} {
            puts "port_report $grade $corner $group: no $delay path"
            exit 1
        }
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        append line [format " %s %.3f" $kind [get_property [lindex $paths 0] slack]]
    }
    puts $line
}
puts "port_report $grade $corner done"
