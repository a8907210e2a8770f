# BRANCH BALANCE
# The trunk reaches the columns one after another and the tree builder gives
# them different depths, so the branches arrive apart. The branches are
# brought together at ss by the size of each branch driver and a delay
# buffer before it. The taps stay, because a branch moved to another trunk
# net would change that net's load and delay.

proc register_pins_below {net} {
    set pins {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
                }
                set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                    || [string match "*dlclkp*" [$master getName]]} {
                    lappend next $output
                } else {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return $pins
}

# Late arrival, which the flow times at the slow corner.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc driver_input {driver} {
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# Gives a branch driver one size and an optional delay buffer between it
# and its trunk net.
proc set_branch {branch driver size pad} {
    set block [ord::get_db_block]
    unset_dont_touch [$driver getName]
    set input [driver_input $driver]
    set old_net [$input getNet]
    $input disconnect
    if {[string match "clock_net_pad_*" [$old_net getName]]} {
        set trunk $::clock_branch_trunk($branch)
        set old_pad [[lindex [lmap i [$old_net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getInst]
        odb::dbInst_destroy $old_pad
        odb::dbNet_destroy $old_net
    } else {
        set trunk $old_net
        set ::clock_branch_trunk($branch) $old_net
    }
    regsub {_\d+$} [[$driver getMaster] getName] _$size master
    $driver swapMaster [[ord::get_db] findMaster $master]
    set input [driver_input $driver]
    if {$pad ne "none"} {
        lassign [$driver getLocation] x y
        set pad_cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$pad] clock_pad_$branch]
        $pad_cell setLocation $x [expr {$y + 2720}]
        $pad_cell setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block clock_net_pad_$branch]
        $pad_net setSigType CLOCK
        foreach iterm [$pad_cell getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $trunk }
            if {[$iterm isOutputSignal]} { $iterm connect $pad_net }
        }
        $input connect $pad_net
    } else {
        $input connect $trunk
    }
    set_dont_touch [$driver getName]
}

# Registers below each branch, and the late mean arrival of each.
proc measure_branches {} {
    set means [dict create]
    dict for {branch pins} $::clock_branch_pins {
        dict set means $branch [expr {[mean_arrival $pins] + [dict get $::clock_route_offset $branch]}]
    }
    return $means
}

# TREE ROOTS
# The tree builder sizes the root cell of each net it builds on its own,
# and took clkinv_16 where an inv_12 or inv_16 brings the registers 0.2 ns
# earlier (flow-13d, FIFO entry 2). The root below each branch driver takes
# its fastest size. The trees below the 16 clock gates are built apart and
# are not balanced against each other (0.145 to 0.52 ns apart in flow-13d),
# so each gate and its root take the sizes whose mean lies nearest the
# latest gate at its fastest sizes.
proc tree_root {net} {
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$root ne "" || $lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            return ""
        }
        set root [$iterm getInst]
    }
    return $root
}

proc root_sizes {root} {
    if {[get_property [lindex [get_lib_cells */[[$root getMaster] getName]] 0] is_inverter]} {
        return {inv_2 inv_4 inv_8 inv_12 inv_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
    }
    return {buf_2 buf_4 buf_8 buf_12 buf_16 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
}

proc root_means {root pins} {
    set means [dict create]
    set original [[$root getMaster] getName]
    foreach size [root_sizes $root] {
        $root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        estimate_parasitics -placement
        dict set means $size [mean_arrival $pins]
    }
    $root swapMaster [[ord::get_db] findMaster $original]
    return $means
}

proc set_root {root size} {
    $root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
    set_dont_touch [$root getName]
}

set block [ord::get_db_block]
dict for {branch driver} $::clock_branch_drivers {
    set output [lindex [lmap i [$driver getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    set root [tree_root [$output getNet]]
    if {$root eq ""} continue
    set means [root_means $root [register_pins_below [$output getNet]]]
    set fastest [lindex [lsort -stride 2 -index 1 -real $means] 0]
    set_root $root $fastest
    puts [format "clock_balance: %s root %s %s, %.3f" $branch [$root getName] $fastest [dict get $means $fastest]]
}
estimate_parasitics -placement

# The gate cell's own size counts as well, so every gate tries each
# sdlclkp size with each root size.
proc gate_means {gate root pins} {
    set means [dict create]
    set original [[$gate getMaster] getName]
    foreach gate_size {1 2 4} {
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$gate_size]
        dict for {size mean} [root_means $root $pins] {
            dict set means "$gate_size $size" $mean
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $original]
    return $means
}

set gate_trees {}
foreach gate [$block getInsts] {
    if {![string match "*dlclkp*" [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set root [tree_root $net]
    if {$root eq ""} continue
    lappend gate_trees [list $gate $root [gate_means $gate $root [register_pins_below $net]]]
}
set gate_target 0.0
foreach tree $gate_trees {
    set gate_target [expr {max($gate_target, [tcl::mathfunc::min {*}[dict values [lindex $tree 2]]])}]
}
set chosen_means {}
foreach tree $gate_trees {
    lassign $tree gate root means
    set best ""
    dict for {setting mean} $means {
        if {$best eq "" || abs($mean - $gate_target) < abs([dict get $means $best] - $gate_target)} { set best $setting }
    }
    lassign $best gate_size root_size
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$gate_size]
    set_root $root $root_size
    lappend chosen_means [dict get $means $best]
}
estimate_parasitics -placement
if {[llength $chosen_means]} {
    puts [format "clock_balance: %d gate roots, target %.3f, gate means %.3f to %.3f" [llength $gate_trees] $gate_target \
        [tcl::mathfunc::min {*}$chosen_means] [tcl::mathfunc::max {*}$chosen_means]]
}

set ::clock_branch_pins [dict create]
set ::clock_route_offset [dict create]
set branch_setting [dict create]
dict for {branch driver} $::clock_branch_drivers {
    set output [lindex [lmap i [$driver getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    dict set ::clock_branch_pins $branch [register_pins_below [$output getNet]]
    dict set ::clock_route_offset $branch 0.0
    regexp {_(\d+)$} [[$driver getMaster] getName] -> size
    dict set branch_setting $branch [list $size none]
}
set means [measure_branches]
puts [format "clock_balance: before %s" [join [lmap {b m} $means {format "%s %.3f" $b $m}] ", "]]

# The branches are brought to a common target: the latest branch at its
# fastest setting (its largest driver and no delay buffer), since no setting
# can bring that branch earlier. The gates branch sets it only less 50 ps,
# because its latest gate tree stands after the others and would hold every
# branch late (mean insertion 2.213 ns in flow-13f, 2.095 ns with a spread of
# 0.220 ns without it at the tree stage in flow-13g). It takes its fastest
# setting and may stand up to 50 ps after the rest. Each branch then takes the setting whose
# mean lies nearest the target. Branches that share a trunk net move each
# other through its load, so the target is measured again in every round,
# and the search goes round the branches until the branch means lie within
# 40 ps or four rounds have passed. A balance about the branches' average
# would keep a single late branch late, and one about the latest mean drifts
# later round by round.
proc branch_mean {branch} {
    return [dict get [measure_branches] $branch]
}

proc balance_target {} {
    set target 0.0
    set gated 0.0
    dict for {branch driver} $::clock_branch_drivers {
        set_branch $branch $driver 16 none
        estimate_parasitics -placement
        if {$branch eq "gates"} {
            set gated [branch_mean $branch]
        } else {
            set target [expr {max($target, [branch_mean $branch])}]
        }
        set_branch $branch $driver {*}[dict get $::clock_branch_setting $branch]
        estimate_parasitics -placement
    }
    return [expr {max($target, $gated - 0.05)}]
}

proc balance_cost {branch target shift} {
    return [expr {([branch_mean $branch] - $target) ** 2 + [pin_cost $shift]}]
}

# SRAM clock pins must also stay within reach of the registers on both sides
# of the macro: those of its bank port and the drain's read issue registers.
# An offset beyond 120 ps, which leaves 30 ps of the bar for routing, is
# charged heavily.
proc branch_of {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    while {$iterm ne "NULL"} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[regexp {^clock_branch_(.*)$} [$driver getName] -> branch]} { return $branch }
        set iterm [$driver findITerm [expr {[string match "*dlclkp*" [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    }
    return ""
}

proc branch_shares {pins} {
    set counts [dict create]
    foreach pin $pins { dict incr counts [branch_of $pin] }
    return [dict map {branch count} $counts { expr {double($count) / [llength $pins]} }]
}

set ::clock_pin_groups {}
set issue [get_pins -hierarchical u_drain.group_read*/CLK]
set issue_shares [branch_shares $issue]
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    regexp {^(.*\.u_bank_port)\.} [$macro getName] -> bank_port
    set port [get_pins -hierarchical "[string map {[ \\[ ] \\]} $bank_port].*/CLK"]
    set port_shares [branch_shares $port]
    foreach pin_name {clk0 clk1} {
        set pin [get_pins [$macro getName]/$pin_name]
        lappend ::clock_pin_groups [list $pin [branch_of $pin] $port $port_shares $issue $issue_shares]
    }
}
puts "clock_balance: [llength $::clock_pin_groups] SRAM clock pins, [llength $issue] read issue registers on [join [dict keys $issue_shares] {, }]"

# The branches are searched one at a time, and the SRAM pins of one branch
# can be held to the registers of another (the centre-east pins to the read
# issue registers of the centre-west branch). Where both branches stood early,
# either one moving alone drew a charge, so both stayed up to 0.17 ns before
# the target. A branch is therefore charged with every other branch moved
# onto the target.
proc target_shift {branch target} {
    set shift [dict create]
    dict for {other mean} [measure_branches] {
        if {$other ne $branch} { dict set shift $other [expr {$target - $mean}] }
    }
    return $shift
}

# Late arrival of each SRAM clock pin and the means of its two register groups
proc pin_arrivals {} {
    lmap group $::clock_pin_groups {
        lassign $group pin - port - issue -
        list [get_property $pin arrival_max_rise] [mean_arrival $port] [mean_arrival $issue]
    }
}

proc pin_cost {{shift {}}} {
    set cost 0.0
    foreach group $::clock_pin_groups {
        lassign $group pin pin_branch port port_shares issue issue_shares
        set at [get_property $pin arrival_max_rise]
        if {[dict exists $shift $pin_branch]} { set at [expr {$at + [dict get $shift $pin_branch]}] }
        foreach registers [list $port $issue] shares [list $port_shares $issue_shares] {
            set mean [mean_arrival $registers]
            dict for {branch share} $shares {
                if {[dict exists $shift $branch]} { set mean [expr {$mean + $share * [dict get $shift $branch]}] }
            }
            set excess [expr {abs($at - $mean) - 0.12}]
            if {$excess > 0} {
                set cost [expr {$cost + 10 * $excess ** 2}]
            }
        }
    }
    return $cost
}

proc branch_spread {} {
    set means [dict values [measure_branches]]
    return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

proc balance_branches {label} {
    for {set round 1} {$round <= 4} {incr round} {
        set target [balance_target]
        dict for {branch driver} $::clock_branch_drivers {
            set shift [target_shift $branch $target]
            set best [dict get $::clock_branch_setting $branch]
            set best_cost [balance_cost $branch $target $shift]
            foreach size {16 8 4 2 1} {
                foreach pad {none buf_16 buf_8 buf_4 buf_2 clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1} {
                    set_branch $branch $driver $size $pad
                    estimate_parasitics -placement
                    set cost [balance_cost $branch $target $shift]
                    if {$cost < $best_cost} {
                        set best [list $size $pad]
                        set best_cost $cost
                    }
                }
            }
            set_branch $branch $driver {*}$best
            dict set ::clock_branch_setting $branch $best
            estimate_parasitics -placement
        }
        puts [format "clock_balance: %s round %d, target %.3f, pin cost %.4f, %s" $label $round $target [pin_cost] \
            [join [lmap {b m} [measure_branches] {format "%s %.3f" $b $m}] ", "]]
        if {[branch_spread] < 0.04} break
    }
}

# The placement estimate misjudges the branches' routed wires unevenly (the
# drain column by about 0.15 ns, the west column by none). So the search is
# run again with each branch corrected by the difference between a trial
# global route and the placement estimate.
set ::clock_branch_setting $branch_setting
balance_branches placement
source $::env(FLOW_DIR)/global_route_pre.tcl
global_route
estimate_parasitics -global_routing
set routed [measure_branches]
set routed_pins [pin_arrivals]
estimate_parasitics -placement
dict for {branch mean} [measure_branches] {
    dict set ::clock_route_offset $branch [expr {[dict get $routed $branch] - $mean}]
}
set ::clock_pin_route_offset [lmap routed_group $routed_pins group [pin_arrivals] {
    lmap routed_value $routed_group value $group { expr {$routed_value - $value} }
}]
puts [format "clock_balance: route offsets %s" [join [lmap {b m} $::clock_route_offset {format "%s %.3f" $b $m}] ", "]]
balance_branches routed
set branch_setting $::clock_branch_setting

# SRAM CLOCK PINS
# A macro's clock pins share a branch with its bank port registers, so no
# branch setting moves them apart, yet routed wires set them up to 0.19 ns
# before those registers (banks 6 and 7 in flow-20b) where the placement
# estimate read 0.09 ns. Each pin is judged with its own offset from the
# trial global route, and a pin more than 60 ps off its registers gets the
# delay cell, on a net of its own, that brings it nearest them.
proc set_trim {pin_name cell} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set trim_name "clock_trim_[regsub -all {[^A-Za-z0-9]+} $pin_name _]"
    set old [$block findInst $trim_name]
    if {$old ne "NULL"} {
        foreach other [$old getITerms] {
            if {[$other isInputSignal]} { set net [$other getNet] }
        }
        set trim_net [$iterm getNet]
        $iterm disconnect
        unset_dont_touch $trim_name
        odb::dbInst_destroy $old
        odb::dbNet_destroy $trim_net
        $iterm connect $net
    }
    if {$cell eq "none"} return
    lassign [$iterm getAvgXY] - x y
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $trim_name]
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block "${trim_name}_net"]
    $trim_net setSigType CLOCK
    $iterm disconnect
    foreach other [$trim getITerms] {
        if {[$other isInputSignal]} { $other connect $net }
        if {[$other isOutputSignal]} { $other connect $trim_net }
    }
    $iterm connect $trim_net
    set_dont_touch $trim_name
}

# Offsets of a pin from its bank port and read issue registers: on the
# trial global route (the placement estimate with the route's offsets), then
# on the placement estimate itself
proc pin_offsets {index} {
    lassign [lindex $::clock_pin_groups $index] pin - port - issue -
    lassign [lindex $::clock_pin_route_offset $index] pin_offset port_offset issue_offset
    set at [get_property $pin arrival_max_rise]
    set port_mean [mean_arrival $port]
    set issue_mean [mean_arrival $issue]
    return [list [expr {$at + $pin_offset - $port_mean - $port_offset}] [expr {$at + $pin_offset - $issue_mean - $issue_offset}] \
        [expr {$at - $port_mean}] [expr {$at - $issue_mean}]]
}

proc worst_offset {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

proc worst_pin_offset {} {
    set worst 0.0
    for {set index 0} {$index < [llength $::clock_pin_groups]} {incr index} {
        set worst [expr {max($worst, [worst_offset [pin_offsets $index]])}]
    }
    return $worst
}

# The read issue registers feed every SRAM's second port, and stood up to
# 0.19 ns before the pins on the trial global route, while each pin lay near
# its bank port registers. They may take one delay cell of their own, from
# the leaf net that drives most of them, when it brings the pins nearer.
set ::issue_nets [dict create]
foreach pin $issue {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict set ::issue_nets [get_full_name $pin] [$iterm getNet]
}

proc set_issue_trim {cell} {
    set block [ord::get_db_block]
    set old [$block findInst clock_trim_issue]
    if {$old ne "NULL"} {
        set trim_net [$block findNet clock_trim_issue_net]
        dict for {pin_name net} $::issue_nets {
            set iterm [$block findITerm $pin_name]
            $iterm disconnect
            $iterm connect $net
        }
        unset_dont_touch clock_trim_issue
        odb::dbInst_destroy $old
        odb::dbNet_destroy $trim_net
    }
    if {$cell eq "none"} return
    set counts [dict create]
    set sum_x 0
    set sum_y 0
    dict for {pin_name net} $::issue_nets {
        dict incr counts [$net getName]
        lassign [[$block findITerm $pin_name] getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    set source [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] clock_trim_issue]
    $trim setLocation [expr {$sum_x / [dict size $::issue_nets]}] [expr {$sum_y / [dict size $::issue_nets]}]
    $trim setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block clock_trim_issue_net]
    $trim_net setSigType CLOCK
    foreach other [$trim getITerms] {
        if {[$other isInputSignal]} { $other connect [$block findNet $source] }
        if {[$other isOutputSignal]} { $other connect $trim_net }
    }
    dict for {pin_name net} $::issue_nets {
        set iterm [$block findITerm $pin_name]
        $iterm disconnect
        $iterm connect $trim_net
    }
    set_dont_touch clock_trim_issue
}

set best none
set best_offset [worst_pin_offset]
set before $best_offset
foreach cell {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1} {
    set_issue_trim $cell
    estimate_parasitics -placement
    set trial [worst_pin_offset]
    if {$trial < $best_offset} {
        set best $cell
        set best_offset $trial
    }
}
set_issue_trim $best
estimate_parasitics -placement
puts [format "clock_balance: read issue registers, worst SRAM pin %.3f ns off, delay cell %s, then %.3f ns" $before $best $best_offset]

# Each pin is tried bare and with each delay cell, and keeps the choice that
# brings it nearest its registers on both the trial route and the placement
# estimate. Judged on the route alone, the cells overshot by up to 0.07 ns
# on the routed layout (flow-20d) and stood 0.17 ns off on the estimate
# (flow-20e), since a cell beside the pin changes the wire that the route's
# offset was read on.
proc trim_pins {label} {
    for {set index 0} {$index < [llength $::clock_pin_groups]} {incr index} {
        set pin_name [get_full_name [lindex $::clock_pin_groups $index 0]]
        set trim [[ord::get_db_block] findInst "clock_trim_[regsub -all {[^A-Za-z0-9]+} $pin_name _]"]
        set current [expr {$trim eq "NULL" ? "none" : [regsub {^sky130_fd_sc_hd__} [[$trim getMaster] getName] {}]}]
        set offsets [pin_offsets $index]
        set best $current
        set best_offset [worst_offset $offsets]
        if {$best_offset <= 0.06} continue
        foreach cell {none clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1} {
            if {$cell eq $current} continue
            set_trim $pin_name $cell
            estimate_parasitics -placement
            set trial [worst_offset [pin_offsets $index]]
            if {$trial < $best_offset} {
                set best $cell
                set best_offset $trial
            }
        }
        set_trim $pin_name $best
        estimate_parasitics -placement
        puts [format "clock_balance: %s, %s %.3f %.3f ns off its registers (%.3f %.3f placed), delay cell %s, then %.3f ns" \
            $label $pin_name {*}$offsets $best $best_offset]
    }
}

# The offsets again, from a trial global route of the legalized cells with
# the delay cells in place
proc measure_pin_offsets {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
    set routed [pin_arrivals]
    estimate_parasitics -placement
    set ::clock_pin_route_offset [lmap routed_group $routed group [pin_arrivals] {
        lmap routed_value $routed_group value $group { expr {$routed_value - $value} }
    }]
}

trim_pins trim
measure_pin_offsets
puts [format "clock_balance: worst SRAM pin after the trim %.3f ns off its registers, trial route or placement estimate" \
    [worst_pin_offset]]

dict for {branch driver} $::clock_branch_drivers {
    lassign [dict get $branch_setting $branch] size pad
    puts [format "clock_balance: %-12s %s, delay buffer %s" $branch [[$driver getMaster] getName] $pad]
}
