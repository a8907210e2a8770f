source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(CHECK_ODB)]} {
    load_design $::env(CHECK_ODB) 3_place.sdc
} else {
    load_design 3_place.odb 3_place.sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The committed SDC is read again with every object query wrapped, so that a
# name which matches nothing is a failure and not a warning.
namespace eval ::check_flow { variable empty {} }
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::check_flow::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::check_flow::QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::check_flow::empty "QUERY $args"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    lappend failures "SDC: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::check_flow::$query ::$query
}
foreach query $::check_flow::empty {
    lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
set unconstrained [sta::with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}]
set text [string trim $text]
if {$text ne ""} {
    foreach line [split $text "\n"] { puts "check_setup: $line" }
    lappend failures "check_setup reports unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set die [$block getDieArea]
set keep_size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keep_x1 [expr {[$die xMax] - $keep_size}]
set keep_y1 [expr {[$die yMax] - $keep_size}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros $inst
    if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$box xMax] > $keep_x1 && [$box yMax] > $keep_y1} { lappend failures "macro $name enters the keep-out" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is turned [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins unconnected" }
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "check_power_grid $net_name: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "check_flow: FAIL $failure" }
    exit 1
}
puts "check_flow: pass"
