set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master sky130_fd_sc_hd__inv_16
set pin_driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set first_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
set second_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_16]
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

# SRAM CLOCK GATES
# Each macro clock pin is driven by its own clock gate, found as the driver
# of the pin's net and fixed on the free site nearest the pin, so the gated
# wire is a few microns long and the gate drives that one pin. The timer
# scales a cell's edge by 4/3 at the SRAM's pins, so the gate takes its
# strongest size. The gates are placed first, ahead of the pin drivers.
set gates 0
set farthest_gate 0.0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM_MACRO)} continue
    foreach pin_name {clk0 clk1} {
        set pin [$macro findITerm $pin_name]
        set net [$pin getNet]
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match "*sdlclkp*" [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} {
            utl::error FLW 924 "[$macro getName]/$pin_name is not driven by a clock gate of its own."
        }
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        set pin_box [$pin getBBox]
        set distance [place_near $gate [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {25 * $dbu}]]
        set farthest_gate [expr {max($farthest_gate, $distance)}]
        $gate setDoNotTouch 1
        $net setDoNotTouch 1
        incr gates
    }
}
utl::info FLW 925 [format "%d SRAM clock gates placed, the farthest %.1f um from its pin." $gates $farthest_gate]

# DRIVER PLACEMENT
# Each slew-limited SRAM pin is driven by its own x16 inverter, found as the
# driver of the pin's net and fixed on the free site nearest the pin. The
# SRAM's view measures slew from 10% to 90% and the cells' from 20% to 80%,
# so the timer scales a cell's edge by 4/3 at the pin, and the 40 ps limit
# asks for 30 ps from the cell. The clock inverter's balanced rising edge
# comes nearest, so it replaces the plain inverter, whose rising edge is the
# slower one. All pin drivers are placed before any pre-driver, so that they
# get the nearest sites.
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
        # Kept as written since the floorplan's repair; released to resize and rewire.
        $driver setDoNotTouch 0
        $driver swapMaster $pin_driver_master
        set pin_box [$pin getBBox]
        set distance [place_near $driver [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {25 * $dbu}]]
        set farthest [expr {max($farthest, $distance)}]
        lappend drivers [list $driver $net]
    }
}

# PRE-DRIVERS
# The pin driver's output edge follows its input edge, and its input is
# 38 fF. A pair of inverters beside it (x4, then x16) gives that input a
# sharp edge, which a single buffer of any size does not.
proc insert_stage {block master name sink} {
    set source [$sink getNet]
    set stage [odb::dbInst_create $block $master $name]
    # The net must not share the cell's name: synthesis refuses a netlist in
    # which an instance and a net have one name.
    set net [odb::dbNet_create $block "${name}_out"]
    $sink disconnect
    [$stage findITerm A] connect $source
    [$stage findITerm Y] connect $net
    $sink connect $net
    return [list $stage $net]
}

set stages {}
foreach item $drivers {
    lassign $item driver net
    lassign [insert_stage $block $second_master "[$driver getName]_pre2" [$driver findITerm A]] second second_net
    lassign [insert_stage $block $first_master "[$driver getName]_pre1" [$second findITerm A]] first first_net
    set box [$driver getBBox]
    place_near $second [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [expr {25 * $dbu}]
    lappend stages [list $second $first]
    foreach object [list $driver $net $second $second_net $first $first_net] {
        $object setDoNotTouch 1
    }
}
foreach item $stages {
    lassign $item second first
    set box [$second getBBox]
    place_near $first [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [expr {25 * $dbu}]
}
global_connect
utl::info FLW 923 [format "%d SRAM pin drivers placed, the farthest %.1f um from its pin." [llength $drivers] $farthest]
