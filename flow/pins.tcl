set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SPINE
# The west pins face the spine between the macro rows.
set spine_bottom 0.0
set spine_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$bottom > $die_height / 2} {
        set spine_top [expr {min($spine_top, $bottom)}]
    } else {
        set spine_bottom [expr {max($spine_bottom, $top)}]
    }
}

set port_groups [dict create west {} east {} south {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(adc_data|adc_trig)\[|^acq_clk$|^acq_rst_n$} $name]} {
        dict lappend port_groups west $name
    } elseif {[regexp {^drain_} $name]} {
        dict lappend port_groups east $name
    } else {
        dict lappend port_groups south $name
    }
}

# SAMPLES ON THE WEST EDGE
set inset $::env(PIN_INSET)
set_io_pin_constraint -pin_names [dict get $port_groups west] \
    -region left:[expr {$spine_bottom + $inset}]-[expr {$spine_top - $inset}]

# DRAIN_READY BESIDE THE OUTPUT BUFFER
# drain_ready acts in its own cycle on the head, queue and credit registers of
# the output buffer, with 2.14 ns to their D pins at 10 ns. The pin goes on
# the east edge at the height where those registers settle: the top of the
# spine, where the north read bus meets the drain column, or the spine's
# middle where the drain stands at the spine's east end.
set east_low [expr {double($inset)}]
set east_high [expr {$die_height - $::env(KEEPOUT_SIZE) - $inset}]
switch $::env(DRAIN_READY_AT) {
    top { set ready_height $spine_top }
    middle { set ready_height [expr {($spine_bottom + $spine_top) / 2}] }
    default { utl::error FLW 913 "DRAIN_READY_AT is $::env(DRAIN_READY_AT), not top or middle." }
}
place_pin -pin_name drain_ready -layer $::env(IO_PLACER_H) -location [list $die_width $ready_height] \
    -pin_size {0.8 0.3} -force_to_die_boundary

# DRAIN ON THE EAST EDGE BELOW THE KEEP-OUT
set drain_pins [lsearch -all -inline -not -exact [dict get $port_groups east] drain_ready]
set window_low [expr {max($east_low, $ready_height - $::env(DRAIN_PIN_WINDOW))}]
set window_high [expr {min($east_high, $ready_height + $::env(DRAIN_PIN_WINDOW))}]
set_io_pin_constraint -pin_names $drain_pins -region right:$window_low-$window_high

# APB AND SCAN ON THE SOUTH EDGE, WEST PART
set_io_pin_constraint -pin_names [dict get $port_groups south] \
    -region bottom:[join $::env(SOUTH_PIN_WINDOW) -]
