# Route offsets of the clock balance, measured on a routed build.
#
# The balance at the tree stage corrects each branch's mean register arrival
# by a route offset: by default the difference between a trial global route
# and the placement estimate. This report gives the offsets that the routed
# layout itself shows: on the final database, each branch's mean arrival on
# the hand-off extraction less its mean on the placement estimate, in the
# balance's own measure (late arrival at ss with both flow corners loaded,
# the constraints' derates applied). It gives the same for each SRAM clock
# pin against its bank port registers and the drain's read issue registers.
#
# Environment: CAL_ODB (final database), CAL_SPEF_SLOW and CAL_SPEF_FAST
# (hand-off extraction at ss and ff), CAL_SDC, CAL_RC (the platform's wire
# RC), CAL_SLOW_LIBS and CAL_FAST_LIBS.

define_corners slow fast
foreach lib $::env(CAL_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(CAL_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(CAL_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC)
set_propagated_clock [all_clocks]
source $::env(CAL_RC)

set block [ord::get_db_block]

# The balance's own measure
source [file join [file dirname [file dirname [info script]]] flow clock_pins.tcl]

proc checked_mean {pins} {
    set mean [mean_arrival $pins]
    if {![string is double -strict $mean] || abs($mean) > 1e6} {
        puts "clock_calibration FAIL no arrival at some of [llength $pins] pins"
        exit 1
    }
    return $mean
}

set branches [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clock_branch_(.+)$} [$inst getName] -> branch] && ![regexp {^clock_twin_(.+)_\d+$} [$inst getName] -> branch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend branches $branch {*}[register_pins_below [$iterm getNet]] }
    }
}
if {![dict size $branches]} {
    puts "clock_calibration FAIL no branch driver (clock_branch_*) in the database"
    exit 1
}
dict for {branch pins} $branches {
    if {![llength $pins]} {
        puts "clock_calibration FAIL branch $branch drives no register"
        exit 1
    }
}

set issue [get_pins -hierarchical u_drain.group_read*/CLK]
set pin_groups {}
foreach macro [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
    regexp {g_bank\\?\[(\d+)\\?\]} [get_full_name $macro] -> bank
    set port {}
    foreach pin [get_pins -hierarchical "g_bank\\\[$bank\\\].u_bank_port.*/CLK"] {
        if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend port $pin
    }
    foreach clock_pin {clk0 clk1} {
        lappend pin_groups [list $bank $clock_pin [get_pins [get_full_name $macro]/$clock_pin] $port]
    }
}
if {[llength $pin_groups] != 16 || ![llength $issue]} {
    puts "clock_calibration FAIL [llength $pin_groups] SRAM clock pins and [llength $issue] read issue registers found"
    exit 1
}

proc measure {kind branches pin_groups issue} {
    set result [dict create]
    dict for {branch pins} $branches {
        set mean [checked_mean $pins]
        dict set result branch $branch $mean
        puts [format "clock_calibration %s branch %s registers %d mean %.4f" $kind $branch [llength $pins] $mean]
    }
    set issue_mean [checked_mean $issue]
    foreach group $pin_groups {
        lassign $group bank clock_pin pin port
        set at [checked_mean [list $pin]]
        set port_offset [expr {$at - [checked_mean $port]}]
        set issue_offset [expr {$clock_pin eq "clk0" ? $port_offset : $at - $issue_mean}]
        dict set result pin "$bank $clock_pin" [list $port_offset $issue_offset]
        puts [format "clock_calibration %s bank %d %s at %.4f off its bank port %.4f, its issue registers %.4f" \
            $kind $bank $clock_pin $at $port_offset $issue_offset]
    }
    return $result
}

estimate_parasitics -placement
set estimate [measure estimate $branches $pin_groups $issue]
read_spef -corner slow $::env(CAL_SPEF_SLOW)
read_spef -corner fast $::env(CAL_SPEF_FAST)
set routed [measure routed $branches $pin_groups $issue]

dict for {branch mean} [dict get $routed branch] {
    puts [format "clock_calibration offset branch %s %.4f" $branch [expr {$mean - [dict get $estimate branch $branch]}]]
}
dict for {key offsets} [dict get $routed pin] {
    lassign $offsets port_routed issue_routed
    lassign [dict get $estimate pin $key] port_estimate issue_estimate
    puts [format "clock_calibration offset bank %s %.4f %.4f" $key \
        [expr {$port_routed - $port_estimate}] [expr {$issue_routed - $issue_estimate}]]
}
puts "clock_calibration done"
