set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)

# PORT GROUPS
set groups {
    samples       input  {adc_data[*] adc_trig[*]}
    drain_ready   input  {drain_ready}
    apb_inputs    input  {paddr[*] psel penable pwrite pwdata[*]}
    scan_inputs   input  {scan_in[*] scan_en scan_mode}
    drain_outputs output {drain_data[*] drain_tag[*] drain_valid}
    apb_outputs   output {prdata[*] pready pslverr}
    scan_outputs  output {scan_out[*]}
}

proc to_ps {seconds} { expr {$seconds * 1e12} }

# Both sides measure the same figures on the worst path of each port and
# edge, under the same constraints. The netlist side reads the final netlist
# with the corner's SPEF, and the model side the Liberty model as the only
# instance of a wrapper:
#   setup            arrival - port delay - (required - capture edge)
#   hold             (required - capture edge) - (arrival - port delay)
#   clock_to_output  arrival at the output port, late and early
# Every port register is clocked on the rising edge, so each launch is at 0.
proc measure {direction port edge} {
    set figures {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $delay]
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        } else {
            set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
            set kind "clock_to_output_$delay"
        }
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {![$end is_check] && ![$end is_output_delay]} continue
        set arrival [to_ps [$end data_arrival_time]]
        set required [to_ps [expr {[$end data_required_time] - [$end target_clk_time]}]]
        set port_delay [to_ps [[lindex [get_property $end points] 0] arrival]]
        switch $kind {
            setup { set value [expr {$arrival - $port_delay - $required}] }
            hold { set value [expr {$required - $arrival + $port_delay}] }
            default { set value $arrival }
        }
        lappend figures $kind $value
    }
    return $figures
}

# DESIGN
# Timing only, so the design is linked from Liberty without LEF.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

if {$side eq "netlist"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_DESIGN)
} else {
    # Wrapper ports and model pins share their names, so the constraints
    # find the same ports.
    set netlist [open $::env(CHECK_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    close $netlist
    if {![llength $names]} {
        puts "model_check $corner fail: no port declarations in $::env(CHECK_NETLIST)"
        exit 1
    }
    set wrapper [file join $::env(CHECK_WORK) model_wrapper.v]
    set out [open $wrapper w]
    puts $out "module model_wrapper ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $::env(CHECK_DESIGN) u_model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design model_wrapper
}

# CONSTRAINTS AND PARASITICS
# The model states its arcs against its own clock pin. With the tree taken
# as unbuilt, every port delay also counts from the clock edge at the
# block's pin rather than from a reference register, and reconvergence credit
# through the block's tree stays out of the figures.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$side eq "netlist"} {
    read_spef $::env(CHECK_SPEF)
}

# MEASUREMENT
set table {}
set silent {}
foreach {group direction patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set found 0
        foreach edge {rise fall} {
            foreach {kind value} [measure $direction $port $edge] {
                dict set table $group $kind "$name $edge" $value
                incr found
            }
        }
        if {!$found} {
            lappend silent $name
        }
    }
}

if {$side eq "netlist"} {
    set out [open $::env(CHECK_TABLE) w]
    dict for {group kinds} $table {
        dict for {kind arcs} $kinds {
            dict for {arc value} $arcs {
                puts $out [list $group $kind {*}$arc $value]
            }
        }
    }
    close $out
    puts "model_check $corner netlist ports without arcs: [join $silent]"
    exit 0
}

# NETLIST TABLE
set netlist_table {}
set in [open $::env(CHECK_TABLE)]
while {[gets $in line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        puts "model_check $corner fail: unparsed line in $::env(CHECK_TABLE): $line"
        exit 1
    }
    lassign $line group kind port edge value
    dict set netlist_table $group $kind "$port $edge" $value
}
close $in
if {![dict size $netlist_table]} {
    puts "model_check $corner fail: $::env(CHECK_TABLE) is empty"
    exit 1
}

# COMPARISON
# An arc fails beyond CHECK_BOUND_PS or CHECK_BOUND_PCT of the netlist's
# figure, whichever is larger. Outputs take the late and the early
# clock-to-output together.
set bound_ps $::env(CHECK_BOUND_PS)
set bound_share [expr {$::env(CHECK_BOUND_PCT) / 100.0}]
set failed 0
foreach {group direction patterns} $groups {
    set kinds [expr {$direction eq "input" ? {setup hold} : {clock_to_output}}]
    foreach kind $kinds {
        set sources [expr {$kind eq "clock_to_output" ? {clock_to_output_max clock_to_output_min} : [list $kind]}]
        set arcs {}
        foreach source $sources {
            foreach {label from} [list netlist $netlist_table model $table] {
                if {![dict exists $from $group $source]} continue
                dict for {arc value} [dict get $from $group $source] {
                    dict set arcs "$arc $source" $label $value
                }
            }
        }
        if {![dict size $arcs]} {
            puts "model_check $corner $group $kind FAIL no arc on either side"
            incr failed
            continue
        }

        set worst {}
        set over 0
        dict for {arc values} $arcs {
            if {[dict size $values] != 2} {
                set missing [expr {[dict exists $values model] ? "netlist" : "model"}]
                puts "model_check $corner $group $kind FAIL $arc has no arc in the $missing"
                incr over
                continue
            }
            set model [dict get $values model]
            set block [dict get $values netlist]
            set difference [expr {$model - $block}]
            if {abs($difference) > max($bound_ps, $bound_share * abs($block))} {
                incr over
            }
            if {![llength $worst] || abs($difference) > abs([lindex $worst 2])} {
                set worst [list $model $block $difference]
            }
        }

        if {[llength $worst]} {
            set shown [lmap value $worst { expr {abs($value) < 0.05 ? "0.0" : [format %.1f $value]} }]
            puts "model_check $corner $group $kind model [lindex $shown 0] netlist [lindex $shown 1] difference [lindex $shown 2] ps"
        }
        if {$over} {
            puts "model_check $corner $group $kind FAIL $over of [dict size $arcs] arcs beyond the bound"
            incr failed
        }
    }
}

if {$failed} {
    puts "model_check $corner fail"
    exit 1
}
puts "model_check $corner pass"
