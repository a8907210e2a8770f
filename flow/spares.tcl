set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# REVISION TIE CELLS
# Each of the 16 cells goes beside the read gate of its bit, where a
# metal-only change of the field reconnects it.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_apb_regs\.u_revision\.g_bit} [$inst getName]]} continue
    set load ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} { set load [$other getInst] }
        }
    }
    if {$load eq ""} {
        utl::error FLW 940 "Revision tie cell [$inst getName] drives nothing."
    }
    lassign [$load getLocation] x y
    $inst setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved != 16} {
    utl::error FLW 941 "Placed $moved revision tie cells, expected 16."
}

# SPINE
# Every register lies in the band between the two macro rows, which runs
# from the west core edge to the drain column at the east edge.
set south_top {}
set north_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) < $core_mid} {
        lappend south_top [expr {[$box yMax] / double($dbu)}]
    } else {
        lappend north_bottom [expr {[$box yMin] / double($dbu)}]
    }
}
set band_y1 [tcl::mathfunc::max {*}$south_top]
set band_y2 [tcl::mathfunc::min {*}$north_bottom]
set band_width [expr {$core_x2 - $core_x1}]
set band_height [expr {$band_y2 - $band_y1}]

# LATTICE
# Clusters stand on a diagonal lattice, which gives the largest reach per
# cluster with wires in x and y. Even columns hold a cluster on each edge
# of the band, odd columns sit half a pitch between them. A register is at
# most (step + pitch) / 2 from a centre, and the step keeps that 10 um
# inside the reach, which legalization and the later stages take.
set reach $::env(SPARE_REACH)
set aim [expr {$reach - 10.0}]
set levels [expr {int(ceil($band_height / (2.0 * $reach)))}]
set pitch [expr {$band_height / (2.0 * $levels)}]
set columns [expr {int(ceil($band_width / (2.0 * $aim - $pitch))) + 1}]
set step [expr {$band_width / ($columns - 1)}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + $column * $step}]
    if {$column % 2 == 0} {
        for {set level 0} {$level <= $levels} {incr level} {
            lappend centres [list $x [expr {$band_y1 + 2 * $level * $pitch}] lattice]
        }
    } else {
        for {set level 0} {$level < $levels} {incr level} {
            lappend centres [list $x [expr {$band_y1 + (2 * $level + 1) * $pitch}] lattice]
        }
    }
}
utl::info FLW 942 [format "Spare lattice: %d columns %.1f um apart, pitch %.1f um, %d clusters over %.0f x %.0f um." \
    $columns $step $pitch [llength $centres] $band_width $band_height]

proc nearest_distance {centres x y} {
    set best 1e30
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

proc inst_centre {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centre of the smallest Manhattan circle around a set of points: the middle
# of their bounding box in the rotated axes x + y and x - y.
proc manhattan_centre {points} {
    set sums {}
    set differences {}
    foreach point $points {
        lassign $point x y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
    return [list [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
}

proc within {entries cx cy radius} {
    set inside {}
    foreach entry $entries {
        lassign $entry - x y
        if {abs($x - $cx) + abs($y - $cy) <= $radius} { lappend inside $entry }
    }
    return $inside
}

# Adds clusters until every register of the group lies within the radius of
# one. Each new cluster takes the most uncovered registers that a circle of
# the radius around one of them, or around the midpoint of two of them, can
# hold, and stands at the centre of the smallest circle around those.
# Centring on the members' mean instead left stragglers that took a cluster
# of their own.
proc cover {group radius kind} {
    upvar centres centres
    upvar dbu dbu
    set uncovered {}
    foreach inst $group {
        lassign [inst_centre $inst $dbu] x y
        if {[nearest_distance $centres $x $y] > $radius} { lappend uncovered [list $inst $x $y] }
    }
    while {[llength $uncovered] > 0} {
        set candidates {}
        foreach first $uncovered {
            lassign $first - x1 y1
            lappend candidates [list $x1 $y1]
            foreach second $uncovered {
                lassign $second - x2 y2
                if {abs($x1 - $x2) + abs($y1 - $y2) <= 2 * $radius} {
                    lappend candidates [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
                }
            }
        }
        set members {}
        foreach candidate $candidates {
            set inside [within $uncovered {*}$candidate $radius]
            if {[llength $inside] > [llength $members]} { set members $inside }
        }
        lassign [manhattan_centre [lmap entry $members {lrange $entry 1 2}]] cx cy
        lappend centres [list $cx $cy $kind]
        utl::info FLW 943 [format "Spare cluster for %d %s registers at %.1f %.1f." [llength $members] $kind $cx $cy]
        set rest {}
        foreach entry $uncovered {
            lassign $entry inst x y
            if {abs($x - $cx) + abs($y - $cy) > $radius} { lappend rest $entry }
        }
        set uncovered $rest
    }
}

# CLUSTERS AT THE TIGHTEST PATHS
# The drain_ready control registers (queue count and pointers, credits)
# and scaler stage 4 have the least slack at 10 ns. The head word's data
# registers only take its load enable and are left to the lattice.
set drain_ready_loads {}
foreach pin [get_fanout -from [get_ports drain_ready] -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || $inst in $drain_ready_loads} continue
    if {[regexp {^u_drain\.drain_(data|tag)\y} [$inst getName]]} continue
    lappend drain_ready_loads $inst
}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[$master isSequential]} { lappend registers $inst }
}
set stage4 {}
foreach inst $registers {
    if {[regexp {^u_mean_scaler\.(part_sum|part_carry|product_value)} [$inst getName]]} { lappend stage4 $inst }
}
if {[llength $drain_ready_loads] == 0 || [llength $stage4] == 0} {
    utl::error FLW 944 "Found [llength $drain_ready_loads] drain_ready control and [llength $stage4] stage 4 registers."
}
cover $drain_ready_loads [expr {$::env(SPARE_DRAIN_READY) - 10.0}] drain_ready
cover $stage4 [expr {$::env(SPARE_STAGE4) - 10.0}] stage4

# REGISTERS OUTSIDE THE BAND
# The APB registers next to their pins on the south edge lie below the
# macro row, out of the lattice's reach, so they get clusters of their own.
cover $registers $aim outside

# No centre may fall on a macro or in the keep-out, where legalization
# would scatter the cluster.
foreach centre $centres {
    lassign $centre cx cy kind
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            utl::error FLW 947 [format "Spare cluster %s at %.1f %.1f lies on [$inst getName]." $kind $cx $cy]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            utl::error FLW 948 [format "Spare cluster %s at %.1f %.1f lies in a placement blockage." $kind $cx $cy]
        }
    }
}

# CELLS
# Every input is tied low by the cluster's own tie cell and every output is
# left open. Gates keep dont_touch so that repair never resizes or removes
# them; the flip-flop stays free, because the tree builder stops on a
# dont_touch register, and its tied clock keeps it off every tree and chain.
set mix {
    inv inv_2 inv inv_2 nand2 nand2_2 nor2 nor2_2 and2 and2_2 or2 or2_2
    xor2 xor2_2 xnor2 xnor2_2 mux2 mux2_2 a21oi a21oi_2 o21ai o21ai_2
    dfrtp dfrtp_2 diode diode_2 diode diode_2
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster 0
foreach centre $centres {
    lassign $centre cx cy kind
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    $tie setDoNotTouch 1
    set cells [list $tie]
    set counts [dict create]
    foreach {kind cell} $mix {
        dict incr counts $kind
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] \
            ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        if {$kind ne "dfrtp"} { $inst setDoNotTouch 1 }
        lappend cells $inst
    }
    $tie_net setDoNotTouch 1

    # Three rows of five cells, legalized with the rest.
    set x0 [expr {round(($cx - 10.0) * $dbu)}]
    set y0 [expr {round(($cy - 4.0) * $dbu)}]
    set index 0
    set x $x0
    foreach inst $cells {
        if {$index % 5 == 0} { set x $x0 }
        set y [expr {$y0 + ($index / 5) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr index
    }
    incr cluster
}
global_connect
utl::info FLW 946 "Inserted [expr {$cluster * ([llength $mix] / 2 + 1)}] spare cells in $cluster clusters."
