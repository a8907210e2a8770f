# SRAM read paths from dout1 to the capture registers on the final layout

# DESIGN
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag "read_path $::env(REPORT_GRADE) $::env(REPORT_CORNER)"

proc pin_location {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Routed length of a net, from its wire segments
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    return [$wire getLength]
}

# WORST PATH OF EACH BANK
# The path starts at the macro's dout1 pin and ends at a capture register.
# Its length is the distance between the two pins and the routed length of
# the nets along it.
set worst_slack ""
set longest 0.0
set failures 0
set macros [lmap cell [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] { get_full_name $cell }]
foreach macro [lsort $macros] {
    regexp {g_bank\\?\[(\d+)\\?\]} $macro -> bank
    set pins [get_pins $macro/dout1*]
    if {[llength $pins] != 32} {
        puts "$tag FAIL bank $bank has [llength $pins] dout1 pins"
        incr failures
        continue
    }
    set bank_slack ""
    set bank_distance 0.0
    foreach pin $pins {
        set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts "$tag FAIL [get_full_name $pin] starts no timed path"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set end [get_property $path endpoint]
        lassign [pin_location $pin] x0 y0
        lassign [pin_location $end] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set routed 0
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output"} continue
            set net [[$block findITerm [get_full_name $point_pin]] getNet]
            if {$net ne "NULL"} { incr routed [wire_length $net] }
        }
        set routed [expr {$routed / double($dbu)}]
        if {$bank_slack eq "" || $slack < $bank_slack} {
            set bank_slack $slack
            set bank_end [get_full_name $end]
            set bank_pin [get_full_name $pin]
            set bank_routed $routed
            set bank_path_distance $distance
        }
        set bank_distance [expr {max($bank_distance, $distance)}]
    }
    if {$bank_slack eq ""} continue
    puts [format "%s bank %s slack %.3f from %s to %s distance %.1f um routed %.1f um, longest pin to register %.1f um" \
        $tag $bank $bank_slack $bank_pin $bank_end $bank_path_distance $bank_routed $bank_distance]
    if {$worst_slack eq "" || $bank_slack < $worst_slack} { set worst_slack $bank_slack }
    set longest [expr {max($longest, $bank_distance)}]
}
if {$failures || $worst_slack eq ""} {
    puts "$tag FAIL read paths not read"
    exit 1
}
puts [format "%s worst slack %.3f ns, longest pin to register %.1f um" $tag $worst_slack $longest]
puts "$tag done"
