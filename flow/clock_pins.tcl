# Register clock pins below a tree net, through buffers, inverters and
# clock gates; SRAM clock pins are left out.
proc register_pins_below {net} {
    set pins {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
                }
                set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                    || [string match "*dlclkp*" [$master getName]]} {
                    if {$output ne ""} { lappend next $output }
                } else {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return $pins
}

# Late arrival, which the flow times at the slow corner.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
