foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "spare_report FAIL $message"
    incr ::failures
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Distance in um from a point to the nearest cluster centre, and that cluster.
proc nearest {x y} {
    set best ""
    foreach {cluster point} $::centres {
        lassign $point cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cluster] }
    }
    return $best
}

# The database keeps the escapes of bus brackets in names, the timer does not.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc alone {net iterm} {
    return [expr {[$net getITerms] eq [list $iterm] && [llength [$net getBTerms]] == 0}]
}

# A spare is in use once its output drives a net, or, for a diode, once it
# sits on a net other than its cluster's tie.
proc in_use {kind inst cluster} {
    if {$kind eq "tie"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && ![alone $net $iterm]} {
            return 1
        }
        if {$kind eq "diode" && [$net getName] ne "spare_c${cluster}_tie_lo"} {
            return 1
        }
    }
    return 0
}

# LIMITS
set limits [dict create]
foreach name {SPARE_REACH_UM SPARE_DRAIN_READY_UM SPARE_STAGE4_UM} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        fail "$name is not set to a distance in um"
    } else {
        dict set limits $name $::env($name)
    }
}

# SPARE CELLS
set mix {inv 2 nand2 1 nor2 1 and2 1 or2 1 xor2 1 xnor2 1 mux2 1 a21oi 1 o21ai 1 dfrtp 1 diode 2 tie 1}
set masters {
    inv inv_2 nand2 nand2_2 nor2 nor2_2 and2 and2_2 or2 or2_2 xor2 xor2_2 xnor2 xnor2_2
    mux2 mux2_2 a21oi a21oi_2 o21ai o21ai_2 dfrtp dfrtp_2 diode diode_2 tie conb_1
}
set clusters [dict create]
set master_counts [dict create]
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr master_counts [$master getName]
    if {![regexp {^spare_c(\d\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index] || ![dict exists $mix $kind]} {
        fail "$name is not named spare_cNN_KIND_I"
        continue
    }
    set expected sky130_fd_sc_hd__[dict get $masters $kind]
    if {[$master getName] ne $expected} {
        fail "$name is a [$master getName], not a $expected"
    }
    dict lappend clusters $cluster [list $kind $index $inst]
}
if {$spare_count == 0} {
    fail "no spare cells"
}
foreach master [lsort [dict keys $master_counts]] {
    puts "spare_report master $master [dict get $master_counts $master]"
}

# CLUSTER MIX AND CENTRES
set centres {}
set numbers [lsort -integer [lmap cluster [dict keys $clusters] {scan $cluster %d}]]
if {[llength $numbers]} {
    for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
        if {$number ni $numbers} { fail [format "cluster %02d has no cells" $number] }
    }
}
foreach cluster [lsort [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    foreach {kind count} $mix {
        set indices [lsort -integer [lmap member $members {
            if {[lindex $member 0] ne $kind} continue
            lindex $member 1
        }]]
        set wanted {}
        for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
        if {$indices ne $wanted} {
            set found [lmap index $indices {string cat ${kind}_$index}]
            fail "cluster $cluster has [expr {[llength $found] ? [join $found] : "no $kind"}],\
                wanted [join [lmap index $wanted {string cat ${kind}_$index}]]"
        }
    }
    lassign [centroid [lmap member $members {lindex $member 2}]] cx cy
    lappend centres $cluster [list $cx $cy]
    puts [format "spare_report cluster %s cells %d centre %.1f %.1f" $cluster [llength $members] $cx $cy]
}
puts [format "spare_report total %d cells in %d clusters area %.1f um2" $spare_count [dict size $clusters] $spare_area]

# SPARES IN USE
set spares_in_use [dict create]
foreach cluster [lsort [dict keys $clusters]] {
    foreach member [dict get $clusters $cluster] {
        lassign $member kind index inst
        if {[in_use $kind $inst $cluster]} {
            dict set spares_in_use [$inst getName] [list $kind $cluster]
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend pins "[[$iterm getMTerm] getName]=[plain [$net getName]]"
                }
            }
            puts "spare_report used [$inst getName] [[$inst getMaster] getName] cluster $cluster [join $pins { }]"
        }
    }
}
puts "spare_report in use [dict size $spares_in_use] of $spare_count"

# SPARE LIST
# The hand-off list of every spare, with its cluster, place and use.
if {[info exists ::env(SPARE_LIST)]} {
    set list [open $::env(SPARE_LIST) w]
    puts $list "# Generated by make spare-report (scripts/spare_report.tcl) from the routed block; do not edit"
    puts $list "# instance cell cluster x_um y_um orientation use"
    foreach cluster [lsort [dict keys $clusters]] {
        foreach member [lsort -index 0 [lsort -integer -index 1 [dict get $clusters $cluster]]] {
            set inst [lindex $member 2]
            lassign [$inst getLocation] x y
            puts $list [format "%s %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] $cluster \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
                [expr {[dict exists $spares_in_use [$inst getName]] ? "used" : "free"}]]
        }
    }
    close $list
}

# CONNECTIONS
# Every input of a free spare sits on the low output of its own tie cell,
# and every output is open.
foreach cluster [lsort [dict keys $clusters]] {
    set tie_name spare_c${cluster}_tie_lo
    set tie_net [$block findNet $tie_name]
    if {$tie_net eq "NULL"} {
        fail "cluster $cluster has no net $tie_name"
    } else {
        foreach iterm [$tie_net getITerms] {
            set owner [[$iterm getInst] getName]
            if {![string match spare_c${cluster}_* $owner]} {
                fail "$tie_name reaches [plain $owner]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$tie_net getBTerms] {
            fail "$tie_name reaches port [$bterm getName]"
        }
    }
    foreach member [dict get $clusters $cluster] {
        lassign $member kind index inst
        if {[dict exists $spares_in_use [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            if {$kind eq "tie" && $pin eq "LO"} {
                if {$net eq "NULL" || $net_name ne $tie_name} {
                    fail "[$inst getName]/LO drives $net_name, not $tie_name"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL" || $net_name ne $tie_name} {
                    fail "[$inst getName]/$pin is on $net_name, not $tie_name"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ![alone $net $iterm]} {
                    fail "[$inst getName]/$pin drives $net_name"
                }
            }
        }
    }
}

# UTILIZATION
# Cells, taps and macros over the core, as the clock report counts them.
set core [$block getCoreArea]
set used 0.0
set used_spares 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*__fill_*" [$master getName]] || [string match "*decap*" [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
        set used_spares [expr {$used_spares + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "spare_report utilization %.2f without spares %.2f" \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used - $used_spares) / $core_area}]]

# REGISTERS
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    dict set registers [plain [$inst getName]] $inst
}

# The drain_ready control registers. The head word's data registers only
# take its load enable and are held to the reach of the lattice.
set drain_ready_loads {}
foreach pin [get_fanout -from [get_ports drain_ready] -endpoints_only -flat] {
    if {![regexp {^(.*)/[^/]+$} [plain [get_full_name $pin]] -> name]} continue
    if {[regexp {^u_drain\.drain_(data|tag)\y} $name]} continue
    if {[dict exists $registers $name] && $name ni $drain_ready_loads} {
        lappend drain_ready_loads $name
    }
}
set stage4 [lsearch -all -inline -regexp [dict keys $registers] {^u_mean_scaler\.(part_sum|part_carry|product_value)}]

# The dout1 capture registers are the first registers behind each SRAM read
# port bit. Repair puts a buffer on each dout1 net, and the antenna diodes
# there are endpoints too, so only registers are kept.
set capture [dict create]
set dout_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        incr dout_pins
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach pin [get_fanout -from [sta::db_to_sta_pin $iterm] -endpoints_only -flat] {
            if {![regexp {^(.*)/[^/]+$} [plain [get_full_name $pin]] -> name]} continue
            if {![dict exists $registers $name] || [dict exists $capture $name]} continue
            dict set capture $name [list [plain [$inst getName]] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        }
    }
}
puts "spare_report capture dout1 pins $dout_pins registers [dict size $capture]"

# REACH
set reach [dict create]
if {[llength $centres]} {
    dict for {name inst} $registers {
        dict set reach $name [nearest {*}[centre $inst]]
    }
}

proc report_reach {group names limit_name} {
    if {![llength $names]} {
        fail "no registers in $group"
        return
    }
    if {![llength $::centres]} {
        fail "no cluster to measure $group against"
        return
    }
    set worst ""
    foreach name $names {
        lassign [dict get $::reach $name] distance cluster
        if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance $cluster $name] }
    }
    lassign $worst distance cluster name
    set limit [expr {[dict exists $::limits $limit_name] ? [dict get $::limits $limit_name] : "none"}]
    puts [format "spare_report reach %s registers %d largest %.1f um %s cluster %s limit %s" \
        $group [llength $names] $distance $name $cluster $limit]
    if {$limit ne "none" && $distance > $limit} {
        fail [format "%s register %s is %.1f um from cluster %s, over %s um" $group $name $distance $cluster $limit]
    }
}

report_reach logic [dict keys $registers] SPARE_REACH_UM
report_reach drain_ready $drain_ready_loads SPARE_DRAIN_READY_UM
report_reach stage4 $stage4 SPARE_STAGE4_UM
report_reach capture [dict keys $capture] SPARE_REACH_UM

# DOUT1 CAPTURE REGISTERS
# Where each bank's capture registers stand against the macro rows, and how
# far each is from the dout1 pin that feeds it.
set north {}
set south {}
set macro_west ""
set macro_east ""
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    lassign $edges x_min y_min x_max y_max
    if {$y_min > $middle} { lappend north $y_min $y_max } else { lappend south $y_min $y_max }
    set macro_west [expr {$macro_west eq "" ? $x_min : min($macro_west, $x_min)}]
    set macro_east [expr {$macro_east eq "" ? $x_max : max($macro_east, $x_max)}]
}

proc region {x y} {
    if {$x > $::macro_east} { return east_column }
    if {$x < $::macro_west} { return west_channel }
    if {$y > [tcl::mathfunc::max {*}$::north]} { return north_channel }
    if {$y < [tcl::mathfunc::min {*}$::south]} { return south_channel }
    if {$y >= [tcl::mathfunc::max {*}$::south] && $y <= [tcl::mathfunc::min {*}$::north]} { return spine }
    return [expr {$y > $::middle ? "north_row" : "south_row"}]
}

set banks [dict create]
if {[llength $north] && [llength $south]} {
    dict for {name source} $capture {
        lassign $source macro pin_x pin_y
        lassign [centre [dict get $registers $name]] x y
        set wire [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set where [region $x $y]
        dict set capture $name [list $macro $pin_x $pin_y $x $y $where $wire]
        dict lappend banks $macro [list $x $y $where $wire]
    }
}
foreach macro [lsort -dictionary [dict keys $banks]] {
    set entries [dict get $banks $macro]
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set wires [lmap entry $entries {lindex $entry 3}]
    set places [dict create]
    foreach entry $entries { dict incr places [lindex $entry 2] }
    regexp {g_bank\[(\d+)\]} $macro -> bank
    puts [format "spare_report capture bank %s registers %d x %.1f to %.1f y %.1f to %.1f um %s dout1 %.1f to %.1f um" \
        $bank [llength $entries] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [join [dict get $places]] \
        [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires]]
}

# For each kind, the largest distance from a capture register to a cluster
# that still holds a free one.
foreach kind [dict keys $mix] {
    set left {}
    foreach {cluster point} $centres {
        foreach member [dict get $clusters $cluster] {
            if {[lindex $member 0] eq $kind && ![dict exists $spares_in_use [[lindex $member 2] getName]]} {
                lappend left $cluster $point
                break
            }
        }
    }
    if {![llength $left] || ![dict size $capture]} continue
    set worst ""
    dict for {name source} $capture {
        lassign [centre [dict get $registers $name]] x y
        set best ""
        foreach {cluster point} $left {
            lassign $point cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cluster] }
        }
        if {$worst eq "" || [lindex $best 0] > [lindex $worst 0]} { set worst [list {*}$best $name] }
    }
    lassign $worst distance cluster name
    puts [format "spare_report reach_capture %s clusters %d largest %.1f um %s cluster %s" \
        $kind [expr {[llength $left] / 2}] $distance $name $cluster]
}

if {[info exists ::env(SPARE_CAPTURE)] && [llength $centres]} {
    set table [open $::env(SPARE_CAPTURE) w]
    puts $table "# Generated by make spare-report (scripts/spare_report.tcl) from the routed block; do not edit"
    puts $table "# instance macro centre_x_um centre_y_um region dout1_um cluster reach_um"
    foreach name [lsort -dictionary [dict keys $capture]] {
        lassign [dict get $capture $name] macro pin_x pin_y x y where wire
        lassign [dict get $reach $name] distance cluster
        puts $table [format "%s %s %.2f %.2f %s %.1f %s %.1f" $name $macro $x $y $where $wire $cluster $distance]
    }
    close $table
}

# For each kind in use, the largest distance from a register to a cluster
# that still holds a free one, against the lattice's reach. This is for the
# next change and does not fail the report.
foreach kind [lsort -unique [lmap entry [dict values $spares_in_use] {lindex $entry 0}]] {
    set left {}
    foreach {cluster point} $centres {
        foreach member [dict get $clusters $cluster] {
            if {[lindex $member 0] eq $kind && ![dict exists $spares_in_use [[lindex $member 2] getName]]} {
                lappend left $cluster $point
                break
            }
        }
    }
    set worst 0.0
    set worst_name ""
    dict for {name inst} $registers {
        lassign [centre $inst] x y
        set best ""
        foreach {cluster point} $left {
            lassign $point cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        if {$best ne "" && $best > $worst} {
            set worst $best
            set worst_name $name
        }
    }
    puts [format "spare_report reach_left %s clusters %d largest %.1f um %s limit %s" \
        $kind [expr {[llength $left] / 2}] $worst $worst_name [dict get $limits SPARE_REACH_UM]]
}

# TIMING AGAINST ONE SPARE GATE
# With SPARE_TIMING=1, each functional register input whose setup slack is
# less than a gate plus the wire there and back from its nearest cluster.
if {[info exists ::env(SPARE_TIMING)] && $::env(SPARE_TIMING) eq "1"} {
    set missing {}
    foreach name {REPORT_SPEF REPORT_SDC ACQ_PERIOD_NS SPARE_COST_NS SPARE_COST_NS_PER_UM} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing $name }
    }
    if {[llength $missing]} {
        fail "timing wanted, but [join $missing {, }] not set"
    } elseif {![llength $centres]} {
        fail "timing wanted, but there is no cluster"
    } else {
        read_spef $::env(REPORT_SPEF)
        set ::env(SIGNOFF_MODE) func
        set ::clock_tree_built 1
        read_sdc $::env(REPORT_SDC)
        set_propagated_clock [all_clocks]

        # The scan pins are left out, because a spare gate mends a functional path.
        set groups [dict create]
        set endpoints 0
        set below 0
        foreach pin [all_registers -data_pins] {
            if {![regexp {^(.*)/([^/]+)$} [plain [get_full_name $pin]] -> name pin_name]} continue
            if {![dict exists $registers $name] || $pin_name in {SCD SCE}} continue
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack > 1e20} continue
            incr endpoints
            set distance [lindex [dict get $reach $name] 0]
            set cost [expr {$::env(SPARE_COST_NS) + $::env(SPARE_COST_NS_PER_UM) * 2 * $distance}]
            if {$slack >= $cost} continue
            incr below
            set bus [regsub {\[\d+\]$} [regsub {\$.*$} $name {}] {}]
            if {![dict exists $groups $bus]} {
                dict set groups $bus [list 0 $slack $distance]
            }
            lassign [dict get $groups $bus] count worst far
            dict set groups $bus [list [incr count] [expr {min($worst, $slack)}] [expr {max($far, $distance)}]]
        }
        if {$endpoints == 0} {
            fail "no timed register input at $::env(ACQ_PERIOD_NS) ns"
        }
        puts [format "spare_report timing period %s ns endpoints %d below cost %d in %d groups" \
            $::env(ACQ_PERIOD_NS) $endpoints $below [dict size $groups]]
        foreach bus [lsort [dict keys $groups]] {
            lassign [dict get $groups $bus] count worst far
            puts [format "spare_report unreachable %s count %d worst_slack %.3f distance %.1f" $bus $count $worst $far]
        }
    }
} else {
    puts "spare_report timing not run (SPARE_TIMING is not 1)"
}

# CLOCK COVERAGE
# Every register of each clock must be in the logic group. The constraints
# are read here unless the timing run has read them, because reading them
# ahead of the SPEF moves its slacks by a few ps.
if {![llength [all_clocks]] && [info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(REPORT_SDC)
}
foreach clock [all_clocks] {
    set clocked 0
    set missing {}
    foreach cell [all_registers -clock [get_name $clock]] {
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
        incr clocked
        if {![dict exists $registers [get_full_name $cell]]} { lappend missing [get_full_name $cell] }
    }
    puts "spare_report coverage [get_name $clock] registers $clocked in logic [expr {$clocked - [llength $missing]}]"
    foreach name $missing {
        fail "[get_name $clock] register $name is not in the logic group"
    }
}
if {![llength [all_clocks]]} {
    fail "no clock to check the logic group against (REPORT_SDC)"
}

if {$failures} {
    puts "spare_report fail"
    exit 1
}
puts "spare_report pass"
