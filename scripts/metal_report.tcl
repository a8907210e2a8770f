foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

read_spef $::env(REPORT_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set label $::env(REPORT_LABEL)

# DROP REGISTERS
# Worst setup slack into the 32 drop registers, and through the enable that
# the decision drives.
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    if {[regexp {^u_bin_packer\.drop_(count|gray)\[\d+\]$} [plain [[$q getNet] getName]]]} {
        lappend pins [get_pins "[plain [$inst getName]]/D"]
    }
}
if {[llength $pins] != 32} {
    puts "metal_report: FAIL [llength $pins] drop registers"
    exit 1
}
foreach {what through} [list all {} enable $::env(REPORT_ENABLE)] {
    if {$through eq ""} {
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -through [get_nets $through] -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
    }
    set path [lindex $paths 0]
    puts [format "metal_report %s %s slack %.3f ns from %s to %s" $label $what [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# CHANGED NETS
# Driver, loads, wire length by layer, load and worst slew at the slow
# corner, and the worst antenna ratio against its limit.
if {![info exists ::env(METAL_NETS)]} {
    puts "metal_report $label done"
    exit 0
}
set names [open $::env(METAL_NETS)]
set table [open $::env(REPORT_TABLE) w]
puts $table "net\tdriver\tloads\tlength_um\tlayers\tload_ff\tslew_ns\tantenna_ratio\tantenna_limit"
foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    set driver none
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} {
            lappend loads $pin
        }
    }

    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set box [$shape getBox]
            set width [expr {min([$box dx], [$box dy])}]
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy]) - $width}]
        }
    }
    set total 0.0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
        set length [expr {[dict get $lengths $layer] / double($dbu)}]
        set total [expr {$total + $length}]
        lappend layers [format "%s %.1f" $layer $length]
    }

    sta::with_output_to_variable text { report_net -digits 4 [plain $name] }
    set load 0.0
    regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load
    set slew 0.0
    foreach pin $loads {
        if {[string match */DIODE $pin]} continue
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }

    # Worst side-area ratio of any layer against its limit.
    set report $::env(REPORT_TABLE).antenna
    check_antennas -verbose -net [plain $name] -report_file $report
    set ratio 0.0
    set limit 0.0
    set file [open $report]
    set partial ""
    foreach line [split [read $file] \n] {
        if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
            set partial $value
        } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required] && $partial ne ""} {
            if {$required > 0 && $partial / $required > ($limit > 0 ? $ratio / $limit : 0)} {
                set ratio $partial
                set limit $required
            }
        }
    }
    close $file

    puts $table [format "%s\t%s\t%s\t%.1f\t%s\t%.2f\t%.3f\t%.1f\t%.1f" [plain $name] $driver [join $loads ,] $total \
        [join $layers ,] [expr {$load * 1000.0}] $slew $ratio $limit]
    puts [format "metal_report %s net %s driver %s loads %d length %.1f um (%s) load %.2f fF slew %.3f ns antenna %.1f of %.1f" \
        $label [plain $name] $driver [llength $loads] $total [join $layers {, }] [expr {$load * 1000.0}] $slew $ratio $limit]
}
close $names
close $table
puts "metal_report $label done"
