set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master sky130_fd_sc_hd__inv_16
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set limited_pins {^(addr0|addr1|wmask0)\[\d+\]$}

# FREE SITES
# Rows are kept by the y of their origin; each row lists the x spans that
# placed cells (taps so far) already take.
set ::sram_rows [dict create]
foreach row [$block getRows] {
    dict lappend ::sram_rows [lindex [$row getOrigin] 1] $row
}
set ::sram_taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::sram_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fixes a cell on the free site nearest the point, within reach, and
# returns the distance in um.
proc place_near {inst point_x point_y reach} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set candidates {}
    dict for {y rows} $::sram_rows {
        if {abs($y + $height / 2 - $point_y) > $reach} continue
        foreach row $rows {
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set first [expr {max([$box xMin], $point_x - $reach)}]
            set first [expr {[$box xMin] + (($first - [$box xMin]) / $site_width) * $site_width}]
            for {set x $first} {$x + $width <= min([$box xMax], $point_x + $reach)} {incr x $site_width} {
                set distance [expr {abs($x + $width / 2 - $point_x) + abs($y + $height / 2 - $point_y)}]
                lappend candidates [list $distance $x $y $row]
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y row
        set free 1
        if {[dict exists $::sram_taken $y]} {
            foreach span [dict get $::sram_taken $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::sram_taken $y [list $x [expr {$x + $width}]]
        return [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    utl::error FLW 922 "No free site near [$inst getName]."
}

# DRIVER PLACEMENT
# Each slew-limited SRAM pin is driven by its own x16 inverter, found as the
# driver of the pin's net, and fixed on the free site nearest the pin. All
# inverters are placed before any buffer, so that they get the nearest sites.
set drivers {}
set farthest 0.0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM_MACRO)} continue
    foreach pin [$macro getITerms] {
        if {![regexp $limited_pins [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $driver_master} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 921 "No $driver_master drives [$macro getName]/[[$pin getMTerm] getName]."
        }
        set pin_box [$pin getBBox]
        set distance [place_near $driver [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {25 * $dbu}]]
        set farthest [expr {max($farthest, $distance)}]
        lappend drivers [list $driver $net]
    }
}

# PRE-DRIVERS
# A buffer fixed beside each inverter gives it a sharp input edge, without
# which the inverter's output misses the limit however close it stands.
foreach item $drivers {
    lassign $item driver net
    # Kept as written since the floorplan's repair; released only to rewire.
    $driver setDoNotTouch 0
    set input [$driver findITerm A]
    set source [$input getNet]
    set buffer [odb::dbInst_create $block $buffer_master "[$driver getName]_pre"]
    # The net must not share the buffer's name: Yosys refuses a netlist in
    # which an instance and a net have one name.
    set sharp [odb::dbNet_create $block "[$driver getName]_sharp"]
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $sharp
    $input connect $sharp
    set box [$driver getBBox]
    place_near $buffer [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [expr {25 * $dbu}]
    foreach object [list $driver $net $buffer $sharp] {
        $object setDoNotTouch 1
    }
}
global_connect
utl::info FLW 923 [format "%d SRAM pin drivers placed, the farthest %.1f um from its pin." [llength $drivers] $farthest]
