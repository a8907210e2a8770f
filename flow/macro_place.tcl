set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# BANKS
# Banks 0 to 3 form the north row and 4 to 7 the south row, numbered from
# west to east. The bank number comes from the generate index of its port.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        utl::error FLW 910 "Can't tell the bank of [$inst getName]."
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 911 "Found [dict size $banks] SRAM banks, expected 8."
}
set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# ROW HEIGHTS
# A macro routed cleanly with its top edge 0.8 um above a multiple of
# 6.9 um, so each row is moved towards the spine onto such a place.
set grid 6.9
set lift 0.8
set north_top [expr {floor(($core_y2 - $::env(MACRO_NORTH_CHANNEL) - $lift) / $grid) * $grid + $lift}]
set south_top [expr {ceil(($core_y1 + $::env(MACRO_SOUTH_CHANNEL) + $height - $lift) / $grid) * $grid + $lift}]
set row_y [list [expr {$north_top - $height}] [expr {$south_top - $height}]]

# Both rows turn the first-port edge (the LEF's south edge) to the spine, and
# each pair of neighbours shows the same side edge across its channel.
set orients {{R0 MY R0 MY} {MX R180 MX R180}}

dict for {bank inst} $banks {
    set row [expr {$bank / 4}]
    set column [expr {$bank % 4}]
    set x [expr {$core_x1 + $::env(MACRO_WEST_OFFSET) + $column * ($width + $::env(MACRO_CHANNEL))}]
    set x [expr {$core_x1 + round(($x - $core_x1) / 0.46) * 0.46}]
    set y [lindex $row_y $row]
    set orient [lindex $orients $row $column]
    # The SRAM's pins are not on the routing tracks, so snapping gains
    # nothing and would move the top edge off its place.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 912 [format "Bank %d %s at %.3f %.3f %s" $bank [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# CHANNELS
# The placer fills the channels between macros with logic, and global
# routing then overflows at their mouths. Soft blockages keep the logic out
# and leave room for buffers and the SRAM pin drivers.
foreach row {0 1} {
    for {set column 0} {$column < 3} {incr column} {
        set west [[dict get $banks [expr {4 * $row + $column}]] getBBox]
        set east [[dict get $banks [expr {4 * $row + $column + 1}]] getBBox]
        set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $blockage setSoft
    }
}
