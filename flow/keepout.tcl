set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUT AREA
set die [$block getDieArea]
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keep_x1 [expr {[$die xMax] - $size}]
set keep_y1 [expr {[$die yMax] - $size}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]

odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer_name {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

# ROWS
# Rows that reach into the keep-out are shortened to end before it, so that
# neither cells nor their met1 rails enter it.
set shortened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y1 || [$box xMax] <= $keep_x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set sites [expr {($keep_x1 - [lindex $origin 0]) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $sites $site_width
    }
    incr shortened
}
utl::info FLW 901 "Keep-out [expr {$keep_x1 / double($dbu)}] [expr {$keep_y1 / double($dbu)}] to the die corner, $shortened rows shortened."
