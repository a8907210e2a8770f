# BRANCH BALANCE
# The trunk reaches the columns one after another and the tree builder gives
# them different depths, so the branches arrive apart. The branches are
# brought together at ss by the size of each branch driver and a delay
# buffer before it. The taps stay, because a branch moved to another trunk
# net would change that net's load and delay.

source $::env(FLOW_DIR)/clock_pins.tcl

# CLOCK SLEW
# The constraints limit the slew on every clock path. Routed wires add to the
# placement estimate, so every size and delay cell chosen below keeps the
# estimate at ss within CLOCK_SLEW_AIM, and a tree net over it first gets a
# stronger driver.
set ::clock_slew_aim $::env(CLOCK_SLEW_AIM)

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# A gate's enable and test inputs are data, so only its clock pins count.
proc cell_slew {inst} {
    set worst 0.0
    set gate [string match "*dlclkp*" [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} continue
        if {$gate && [[$iterm getMTerm] getName] ni {CLK GCLK}} continue
        set worst [expr {max($worst, [net_slew [$iterm getNet]])}]
    }
    return $worst
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Buffers, inverters and gates of both trees, from the ports down, in the
# order met.
proc clock_tree_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    set seen [dict create]
    set front {}
    foreach port {acq_clk pclk} { lappend front [[$block findBTerm $port] getNet] }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                if {$lib_cell eq ""} continue
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                    || ([string match "*dlclkp*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                    set output [cell_output $inst]
                    if {$output ne "" && [$output getNet] ne "NULL"} {
                        lappend drivers $inst
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $drivers
}

proc drive_sizes {inst} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [[$inst getMaster] getName] -> family size]} { return {} }
    if {[string match "*dlygate*" $family] || [string match "*dlybuf*" $family]} { return {} }
    set sizes {}
    foreach candidate {1 2 3 4 6 8 12 16} {
        if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
            lappend sizes ${family}_$candidate
        }
    }
    return $sizes
}

proc swap_kept {inst master} {
    set kept [$inst isDoNotTouch]
    if {$kept} { unset_dont_touch [$inst getName] }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$kept} { set_dont_touch [$inst getName] }
}

# Of a net's loads ({iterm x y} each), split in two along the longer side of
# their box, the half farther from the driver.
proc far_half {loads driver} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    set low_distance [tcl::mathop::+ {*}[lmap load $low {expr {abs([lindex $load $axis] - ($axis == 1 ? $driver_x : $driver_y))}}]]
    set high_distance [tcl::mathop::+ {*}[lmap load $high {expr {abs([lindex $load $axis] - ($axis == 1 ? $driver_x : $driver_y))}}]]
    set far [expr {$low_distance > $high_distance ? $low : $high}]
    return $far
}

# A copy of a driver on the same input, at the centre of the given loads
# ({iterm x y} each), which it then drives on a net of its own.
proc copy_driver {driver far name net_name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block $net_name]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [[driver_input $driver] getNet] }
        if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
    }
    foreach load $far {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $copy_net
        $inst setDoNotTouch $kept
    }
    return $copy
}

# A tree builder's net over the aim at its driver's largest size is
# wire-bound, and so is a net that a split made. Its loads are split along
# the longer side of their box, and a copy of the driver on the same input
# takes the half farther from it. A net
# fed by a gate or by the trunk is left whole, since a second load there
# slows every register behind it.
proc split_clock_net {driver net} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2 || !([string match "clknet_*" [$net getName]] || [string match "clock_net_split_*" [$net getName]]) || [$driver isDoNotTouch]} { return 0 }
    set feed [[driver_input $driver] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && ([regexp {^clock_(root|trunk_|feed)} [[$iterm getInst] getName]]
                                         || [string match "*dlclkp*" [[[$iterm getInst] getMaster] getName]])} {
            return 0
        }
    }
    set far [far_half $loads $driver]
    set index 0
    while {[$block findInst clock_split_$index] ne "NULL"} { incr index }
    copy_driver $driver $far clock_split_$index clock_net_split_$index
    return 1
}

# A branch net over the aim at its driver's largest size gets one clock
# buffer among its loads that takes them all. The tree builder hangs its
# first level directly on the branch net where the branch driver stands at
# the centre of its sinks, and splitting those nets loads the branch net
# further. The buffer's net is a tree builder's net, so it can be split in
# turn.
proc root_branch_net {driver net} {
    if {![regexp {^clock_branch_(.*)$} [$driver getName] -> branch] || [has_twins $driver]} { return 0 }
    set block [ord::get_db_block]
    if {[$block findInst clkbuf_root_$branch] ne "NULL"} { return 0 }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads $iterm
        incr sum_x $x
        incr sum_y $y
    }
    if {[llength $loads] < 2} { return 0 }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_root_$branch]
    $root setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clknet_root_$branch]
    $root_net setSigType CLOCK
    foreach iterm $loads {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $root_net
        $inst setDoNotTouch $kept
    }
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $root_net }
    }
    return 1
}

# BRANCH TWINS
# A clock buffer root costs its branch two stages (0.42 ns at ss). The
# branch that sets the balance target gives it up for twins of its driver
# (below), which cost the trunk net one load each instead: the branch net is
# split in two along the longer side of its loads' box, and the twin, on
# the driver's input, takes the half farther from the driver. A twin takes
# its branch driver's size and a delay buffer of its own in the balance, its
# net takes the branch nets' wide rule, and a branch net or twin net over
# the aim is split again in the same way. A twin is named
# clock_twin_BRANCH_N.
set ::clock_twins [dict create]
proc branch_twins {branch} {
    return [expr {[dict exists $::clock_twins $branch] ? [dict get $::clock_twins $branch] : {}}]
}

# A branch driver whose branch has twins is split again by a further twin.
proc has_twins {driver} {
    return [expr {[regexp {^clock_branch_(.*)$} [$driver getName] -> branch] && [llength [branch_twins $branch]]}]
}

proc twin_branch_net {driver net branch_driver} {
    if {!($branch_driver && [regexp {^clock_branch_(.*)$} [$driver getName] -> branch]) && ![regexp {^clock_twin_(.*)_\d+$} [$driver getName] -> branch]} {
        return 0
    }
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { return 0 }
    set far [far_half $loads $driver]
    set index [llength [branch_twins $branch]]
    set twin [copy_driver $driver $far clock_twin_${branch}_$index clock_net_twin_${branch}_$index]
    set twin_net [[cell_output $twin] getNet]
    set_dont_touch [$twin getName]
    assign_ndr -ndr clock_trunk -net [$twin_net getName]
    dict lappend ::clock_twins $branch $twin
    return 1
}

# Every tree net over the aim gets the smallest stronger driver that brings
# it within, from the leaves up, since a stronger driver loads the net above,
# and is split where none does. A split loads the net above as well, so the
# passes go on until no net is over the aim, eight at most.
proc repair_clock_slew {label} {
    set resized 0
    set split 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        foreach driver [lreverse [clock_tree_drivers]] {
            set net [[cell_output $driver] getNet]
            if {[net_slew $net] <= $::clock_slew_aim} continue
            set before [[$driver getMaster] getName]
            foreach master [drive_sizes $driver] {
                swap_kept $driver $master
                estimate_parasitics -placement
                incr resized
                if {[net_slew $net] <= $::clock_slew_aim} break
            }
            puts [format "clock_balance: %s, %s %s to %s, slew %.3f ns" $label [$driver getName] \
                [regsub {^sky130_fd_sc_hd__} $before {}] [regsub {^sky130_fd_sc_hd__} [[$driver getMaster] getName] {}] [net_slew $net]]
            if {[net_slew $net] > $::clock_slew_aim && ([split_clock_net $driver $net] || [twin_branch_net $driver $net [has_twins $driver]] || [root_branch_net $driver $net])} {
                estimate_parasitics -placement
                incr split
            }
        }
    }
    set worst 0.0
    set worst_net ""
    foreach driver [clock_tree_drivers] {
        set net [[cell_output $driver] getNet]
        set slew [net_slew $net]
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
    }
    puts [format "clock_balance: %s, %d drivers resized and %d nets split for slew, worst tree slew %.3f ns on %s" \
        $label $resized $split $worst $worst_net]
}

proc driver_input {driver} {
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# A clock cell of the given kind at (x, y), its input on a net and its
# output on a new clock net of the given name.
proc add_clock_cell {cell name net_name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return $inst
}

# A delay buffer of the given kind beside (x, y) on a trunk net, named
# clock_pad_SUFFIX on a net clock_net_pad_SUFFIX, whose net it returns.
proc add_pad {cell suffix trunk x y} {
    return [[cell_output [add_clock_cell $cell clock_pad_$suffix clock_net_pad_$suffix $x [expr {$y + 2720}] $trunk]] getNet]
}

# Takes out the delay buffer that drives a pad net, with the net, and tells
# whether the net was one.
proc remove_pad {net} {
    if {$net eq "NULL" || ![string match "clock_net_pad_*" [$net getName]]} { return 0 }
    set old_pad [[lindex [lmap i [$net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getInst]
    odb::dbInst_destroy $old_pad
    odb::dbNet_destroy $net
    return 1
}

# Gives a branch driver one size and an optional delay buffer between it
# and its trunk net.
proc set_branch {branch driver size pad} {
    set block [ord::get_db_block]
    unset_dont_touch [$driver getName]
    set input [driver_input $driver]
    set old_net [$input getNet]
    $input disconnect
    if {[remove_pad $old_net]} {
        set trunk $::clock_branch_trunk($branch)
    } else {
        set trunk $old_net
        set ::clock_branch_trunk($branch) $old_net
    }
    # Each twin has a delay buffer of its own beside it, so that a buffer
    # drives one driver's input over a short net, as the driver's does.
    set index 0
    foreach twin [branch_twins $branch] {
        unset_dont_touch [$twin getName]
        set twin_input [driver_input $twin]
        set twin_net [$twin_input getNet]
        $twin_input disconnect
        remove_pad $twin_net
    }
    # A size such as plain12 takes the plain cell of the driver's function
    # (inv_12 for clkinv, buf_12 for clkbuf), for steps between the clock
    # cells' sizes.
    if {[regexp {^plain(\d+)$} $size -> plain_size]} {
        regsub {_\d+$} [regsub {__clk} [[$driver getMaster] getName] {__}] _$plain_size master
    } elseif {[llength $::env(CLOCK_BRANCH_PLAIN_SIZES)]} {
        regsub {_\d+$} [regsub {__(inv|buf)_} [[$driver getMaster] getName] {__clk\1_}] _$size master
    } else {
        regsub {_\d+$} [[$driver getMaster] getName] _$size master
    }
    set index 0
    foreach cell [concat [list $driver] [branch_twins $branch]] {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set cell_input [driver_input $cell]
        if {$pad ne "none"} {
            set suffix [expr {$cell eq $driver ? "" : "_twin$index"}]
            if {$cell ne $driver} { incr index }
            lassign [$cell getLocation] x y
            $cell_input connect [add_pad $pad $branch$suffix $trunk $x $y]
        } else {
            $cell_input connect $trunk
        }
        set_dont_touch [$cell getName]
    }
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

proc root_means {root pins {others {}} {within_aim 0}} {
    set means [dict create]
    set original [[$root getMaster] getName]
    foreach size [root_sizes $root] {
        $root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        estimate_parasitics -placement
        set slew [cell_slew $root]
        foreach other $others { set slew [expr {max($slew, [cell_slew $other])}] }
        if {$slew > $::clock_slew_aim} continue
        dict set means $size [mean_arrival $pins]
    }
    $root swapMaster [[ord::get_db] findMaster $original]
    estimate_parasitics -placement
    if {![dict size $means] && !$within_aim} {
        dict set means [regsub {^sky130_fd_sc_hd__} $original {}] [mean_arrival $pins]
    }
    return $means
}

proc set_root {root size} {
    $root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
    set_dont_touch [$root getName]
}

# POLARITY
# Trunk net k is inverted for odd k, and the feed net is inverted. A branch
# net carries the clock inverted where its driver's kind does not undo its
# trunk net's.
proc trunk_inverted {net} {
    set name [$net getName]
    return [expr {$name eq "clock_net_feed" || ([regexp {^clock_net_trunk_(\d+)$} $name -> stage] && $stage % 2 == 1)}]
}

proc branch_trunk {branch driver} {
    if {[info exists ::clock_branch_trunk($branch)]} { return $::clock_branch_trunk($branch) }
    return [[driver_input $driver] getNet]
}

proc branch_inverted {branch driver} {
    set inverter [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_inverter]
    return [expr {[trunk_inverted [branch_trunk $branch $driver]] != $inverter}]
}

repair_clock_slew "tree as built"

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
# sdlclkp size with each root size. A gate size whose every root size
# leaves the gate or root over the slew aim falls back to the root's present
# size, and the slew repair after the balance then resizes it. In the
# derivative's 4.0 tree that took five gates chosen at sdlclkp_1 to
# sdlclkp_2 and set four FIFO trees 0.1 to 0.15 ns before the rest. With
# CLOCK_GATE_WITHIN_AIM = 1 (layout file) only settings within the aim are
# chosen from, as long as there is one.
proc gate_means {gate root pins {level {}}} {
    set within_aim [expr {[info exists ::env(CLOCK_GATE_WITHIN_AIM)] && $::env(CLOCK_GATE_WITHIN_AIM) eq "1"}]
    set means [dict create]
    set original [[$gate getMaster] getName]
    foreach pass [expr {$within_aim ? {1 0} : {0}}] {
        foreach gate_size {1 2 4} {
            $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$gate_size]
            dict for {size mean} [root_means $root $pins [concat [list $gate] $level] $pass] {
                dict set means "$gate_size $size" $mean
            }
        }
        if {[dict size $means]} break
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
# FIRST LEVEL OF THE LATEST GATE TREE
# The latest gate tree at its fastest sets the gate target, and every other
# gate tree is brought to it. A root that drives three or four first-level
# clkinv_16 across the FIFO's 800 um holds its tree up to 0.25 ns after the
# rest at their fastest. So the tree that sets the target tries its first-level cells
# (the buffers or inverters on its root's net) at each size of their family,
# with the gate's and root's sizes and every cell within the aim, and keeps
# the size with the earliest fastest setting. The next latest tree is then
# tried, until the tree that sets the target gains nothing.
proc first_level {root} {
    set level {}
    foreach iterm [[[cell_output $root] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            lappend level [$iterm getInst]
        }
    }
    return $level
}

proc level_sizes {level} {
    if {![llength $level] || ![regexp {^(sky130_fd_sc_hd__[a-z]+)_\d+$} [[[lindex $level 0] getMaster] getName] -> family]} { return {} }
    set sizes {}
    foreach size {4 8 12 16} {
        if {[[ord::get_db] findMaster ${family}_$size] ne "NULL"} { lappend sizes ${family}_$size }
    }
    return $sizes
}

set tried_gates {}
while {[llength $tried_gates] < [llength $gate_trees]} {
    set latest ""
    set latest_index -1
    for {set index 0} {$index < [llength $gate_trees]} {incr index} {
        set fastest [tcl::mathfunc::min {*}[dict values [lindex $gate_trees $index 2]]]
        if {$latest eq "" || $fastest > $latest} {
            set latest $fastest
            set latest_index $index
        }
    }
    lassign [lindex $gate_trees $latest_index] gate root means
    if {[$gate getName] in $tried_gates} break
    lappend tried_gates [$gate getName]
    set level [first_level $root]
    set pins [register_pins_below [[$gate findITerm GCLK] getNet]]
    set originals [lmap cell $level {[$cell getMaster] getName}]
    set best_masters $originals
    set best_means $means
    # Only cells of the first cell's function (buffer or inverter) change,
    # so that every register keeps its polarity.
    set inverting [lmap cell $level {get_property [lindex [get_lib_cells */[[$cell getMaster] getName]] 0] is_inverter}]
    foreach master [level_sizes $level] {
        set trial_masters [lmap cell $level inverter $inverting original $originals {
            expr {$inverter == [lindex $inverting 0] ? $master : $original}
        }]
        foreach cell $level trial_master $trial_masters { swap_kept $cell $trial_master }
        estimate_parasitics -placement
        set trial [gate_means $gate $root $pins $level]
        if {[dict size $trial] && [tcl::mathfunc::min {*}[dict values $trial]] < [tcl::mathfunc::min {*}[dict values $best_means]] - 0.005} {
            set best_masters $trial_masters
            set best_means $trial
        }
    }
    foreach cell $level master $best_masters { swap_kept $cell $master }
    estimate_parasitics -placement
    lset gate_trees $latest_index 2 $best_means
    puts [format "clock_balance: gate %s first level %d cells %s, fastest %.3f (%.3f before)" [$gate getName] [llength $level] \
        [join [lsort -unique [lmap master $best_masters {regsub {^sky130_fd_sc_hd__} $master {}}]] /] \
        [tcl::mathfunc::min {*}[dict values $best_means]] $latest]
    if {$best_masters eq $originals} break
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
    puts [format "clock_balance: gate %s sdlclkp_%s root %s, %.3f (fastest %.3f, latest %.3f)" [$gate getName] $gate_size $root_size \
        [dict get $means $best] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
estimate_parasitics -placement
if {[llength $chosen_means]} {
    puts [format "clock_balance: %d gate roots, target %.3f, gate means %.3f to %.3f" [llength $gate_trees] $gate_target \
        [tcl::mathfunc::min {*}$chosen_means] [tcl::mathfunc::max {*}$chosen_means]]
}

# FIFO GATE PADS
# A gate tree that stays early of the target at its latest setting within
# the aim gets the delay cell ahead of its gate (CLOCK_GATE_PADS, layout
# file) that brings its mean nearest the target. One gate whose registers
# lie far apart can set the target 0.15 ns after the others.
proc pad_gate {gate cell} {
    set block [ord::get_db_block]
    set name "clock_gate_pad_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
    set clock [$gate findITerm CLK]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set old [$block findInst $name]
    if {$old ne "NULL"} {
        set feed [[driver_input $old] getNet]
        $clock disconnect
        $old setDoNotTouch 0
        odb::dbInst_destroy $old
        odb::dbNet_destroy [$block findNet ${name}_net]
        $clock connect $feed
    }
    if {$cell ne "none"} {
        set feed [$clock getNet]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
        lassign [$gate getLocation] x y
        $pad setLocation $x [expr {$y + 2720}]
        $pad setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block ${name}_net]
        $pad_net setSigType CLOCK
        foreach iterm [$pad getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $feed }
            if {[$iterm isOutputSignal]} { $iterm connect $pad_net }
        }
        $clock disconnect
        $clock connect $pad_net
        set_dont_touch $name
    }
    $gate setDoNotTouch $kept
    estimate_parasitics -placement
    return [expr {$cell eq "none" ? "" : [$block findInst $name]}]
}

if {[llength $::env(CLOCK_GATE_PADS)] && [llength $chosen_means]} {
    set padded_means {}
    foreach tree $gate_trees mean $chosen_means {
        lassign $tree gate root
        if {$gate_target - $mean <= 0.03} {
            lappend padded_means $mean
            continue
        }
        set pins [register_pins_below [[$gate findITerm GCLK] getNet]]
        set best [list none [[$gate getMaster] getName] [[$root getMaster] getName] $mean]
        foreach cell $::env(CLOCK_GATE_PADS) {
            set pad [pad_gate $gate $cell]
            if {[cell_slew $pad] > $::clock_slew_aim} continue
            unset_dont_touch [$root getName]
            dict for {setting pad_mean} [gate_means $gate $root $pins] {
                if {abs($pad_mean - $gate_target) < abs([lindex $best 3] - $gate_target)} {
                    lassign $setting gate_size root_size
                    set best [list $cell sky130_fd_sc_hd__sdlclkp_$gate_size sky130_fd_sc_hd__$root_size $pad_mean]
                }
            }
        }
        lassign $best cell gate_master root_master best_mean
        pad_gate $gate $cell
        $gate swapMaster [[ord::get_db] findMaster $gate_master]
        set_root $root [regsub {^sky130_fd_sc_hd__} $root_master {}]
        estimate_parasitics -placement
        lappend padded_means [mean_arrival $pins]
        puts [format "clock_balance: gate %s pad %s, %s, root %s, %.3f (%.3f without)" [$gate getName] $cell \
            [regsub {^sky130_fd_sc_hd__} $gate_master {}] [regsub {^sky130_fd_sc_hd__} $root_master {}] [lindex $padded_means end] $mean]
    }
    puts [format "clock_balance: %d gate trees after the pads, gate means %.3f to %.3f" [llength $gate_trees] \
        [tcl::mathfunc::min {*}$padded_means] [tcl::mathfunc::max {*}$padded_means]]
}

# SRAM CLOCK GATES
# Each SRAM gate was left off the tree while it was built. It now hangs on the
# tree net of its branch that brings its macro pin nearest the registers of
# its bank port, which share its branch; the branch balance then brings the
# read issue registers to them. The builder's nets whose arrival, with the
# gate's delay and the wire's, or a buffer's as well, comes nearest are
# tried: a net of the clock's own polarity directly and through a clock
# buffer, an inverted one through a clock inverter, each placed beside the
# net's driver, where it drives a long wire to a gate on a macro's outer edge
# with a sharp edge. An SRAM feed on the branch's trunk net is tried through
# a buffer beside the branch driver. The feed gains the branch driver and
# its delay buffer, which the gates on a macro's far edge need. The branch
# net itself takes no gate, since a gate there loads every register of the
# branch (four clkbuf_16 there set a branch 0.11 ns later), and an inverter
# tap on a register net is of size 4 or 8.
# A pin brought early rather than late is mended by a delay cell below.
# The gates farthest from their branch driver choose first, since they have
# the fewest nets to choose from.
proc port_registers {bank_port} {
    set pins {}
    foreach pin [get_pins -hierarchical "[string map {[ \\[ ] \\]} $bank_port].*/CLK"] {
        if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc gate_macro_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return [sta::db_to_sta_pin $iterm] }
    }
    error "[$gate getName] drives no macro pin"
}

# Nets below a branch driver, with their drivers and whether they carry the
# inverted clock
proc branch_nets {branch driver} {
    set nets {}
    set front [list [list [[cell_output $driver] getNet] $driver [branch_inverted $branch $driver]]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net net_driver inverted
            lappend nets [list $net $net_driver $inverted]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
                if {$lib_cell eq "" || [[$inst getMaster] isBlock]} continue
                set output [cell_output $inst]
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                if {[get_property $lib_cell is_buffer]} {
                    lappend next [list [$output getNet] $inst $inverted]
                } elseif {[get_property $lib_cell is_inverter]} {
                    lappend next [list [$output getNet] $inst [expr {!$inverted}]]
                }
            }
        }
        set front $next
    }
    return $nets
}

# Hangs a gate's clock pin on a net, directly or through a buffer of the
# given cell beside the net's driver.
proc hang_gate {gate net cell driver} {
    set block [ord::get_db_block]
    set name "clock_tap_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
    set clock [$gate findITerm CLK]
    $gate setDoNotTouch 0
    if {[$clock getNet] ne "NULL"} { $clock disconnect }
    set old [$block findInst $name]
    if {$old ne "NULL"} {
        odb::dbInst_destroy $old
        odb::dbNet_destroy [$block findNet ${name}_net]
    }
    if {$cell eq "none"} {
        $clock connect $net
    } else {
        lassign [$driver getLocation] x y
        set buffer [add_clock_cell $cell $name ${name}_net $x $y $net]
        $clock connect [[cell_output $buffer] getNet]
    }
    $gate setDoNotTouch 1
    return [expr {$cell eq "none" ? "" : [$block findInst $name]}]
}

# One inverter on the trunk net of a branch, beside its driver, feeds the
# buffers of that branch's far SRAM gates, so the trunk takes one load for
# them all. On a trunk net that is not inverted the feed is a buffer. The
# feed drives only the gates' buffers beside it, so it is a size-4 cell
# (10 fF on the trunk), which the slew repair may size up. A clkinv_16
# would put 38 fF on the trunk for every feed, and two on one trunk net set
# the branches beyond it 0.16 ns later.
proc sram_feed {branch} {
    set block [ord::get_db_block]
    set net [$block findNet clock_net_sram_feed_$branch]
    if {$net ne "NULL"} { return $net }
    set driver [dict get $::clock_branch_drivers $branch]
    set master [expr {[trunk_inverted $::clock_branch_trunk($branch)] ? "clkinv_4" : "clkbuf_4"}]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] clock_sram_feed_$branch]
    lassign [$driver getLocation] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_net_sram_feed_$branch]
    $net setSigType CLOCK
    foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $::clock_branch_trunk($branch) }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return $net
}

# Feeds that no gate took are removed.
proc remove_idle_feeds {} {
    set block [ord::get_db_block]
    dict for {branch driver} $::clock_branch_drivers {
        set net [$block findNet clock_net_sram_feed_$branch]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy [$block findInst clock_sram_feed_$branch]
        odb::dbNet_destroy $net
    }
}

proc hang_reference {port issue midpoint} {
    if {$midpoint} { return [expr {([mean_arrival $port] + [mean_arrival $issue]) / 2}] }
    return [mean_arrival $port]
}

# The nets that a gate may hang on, each with the driver beside which its
# buffer stands and the buffers to try: the tree builder's nets of its
# branch (or of any branch) whose arrival comes nearest, the SRAM feeds and
# the trunk nets.
proc hang_candidates {gate branch port_mean} {
    lassign [$gate getLocation] gate_x gate_y
    set candidates {}
    # With CLOCK_SRAM_ANY_BRANCH = 1 (layout file) a gate may take a net
    # of any branch but the gates, since the balance brings the branches
    # together. A bank port whose registers straddle a column edge
    # otherwise leaves its spine-side gate 1 mm from its branch's nets.
    set tap_branches [list $branch]
    if {$::env(CLOCK_SRAM_ANY_BRANCH) eq "1"} {
        set tap_branches [lsearch -all -inline -not -exact [dict keys $::clock_branch_drivers] gates]
    }
    set tap_nets {}
    foreach tap_branch $tap_branches {
        lappend tap_nets {*}[branch_nets $tap_branch [dict get $::clock_branch_drivers $tap_branch]]
    }
    foreach item $tap_nets {
        lassign $item net driver inverted
        if {![regexp {^(clknet_|clock_net_split_)} [$net getName]]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        set at [get_property [sta::db_to_sta_pin [cell_output $driver]] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
        set wire [expr {$distance * $::env(SRAM_GATE_WIRE_DELAY) / 1e9}]
        set buffered [expr {abs($at + $::env(SRAM_GATE_BUFFER_DELAY) + $::env(SRAM_GATE_DELAY) + $wire / 2 - $port_mean)}]
        if {$inverted} {
            lappend candidates [list $buffered $distance $net $driver {clkinv_4 clkinv_8}]
        } else {
            set direct [expr {abs($at + $::env(SRAM_GATE_DELAY) + $wire - $port_mean)}]
            lappend candidates [list [expr {min($direct, $buffered)}] $distance $net $driver {none clkbuf_4 clkbuf_8 clkbuf_16}]
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$::env(SRAM_GATE_TAPS) - 1}]]
    foreach tap_branch $tap_branches {
        set tap_driver [dict get $::clock_branch_drivers $tap_branch]
        lassign [$tap_driver getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        lappend candidates [list 0 $distance [sram_feed $tap_branch] $tap_driver {clkbuf_8 clkbuf_16}]
    }
    # Each trunk net is tried through a buffer (or, on an inverted net, a
    # size-4 inverter) beside the load of that net nearest the gate, so
    # that a gate on a macro's far edge that no branch net reaches in
    # time can tap the trunk one stage earlier. The trunk then takes at
    # most 10 fF more.
    set own_tap "clock_tap_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
    foreach net $::clock_trunk_nets {
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $own_tap} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [$iterm getInst]] }
        }
        if {$nearest eq ""} continue
        set inverted [expr {[lsearch -exact $::clock_trunk_nets $net] % 2 == 1}]
        lappend candidates [list 0 [lindex $nearest 0] $net [lindex $nearest 1] \
            [expr {$inverted ? {clkinv_4} : {clkbuf_4 clkbuf_8 clkbuf_16}}]]
    }
    return $candidates
}

# Hangs a gate on a net through the given buffer and returns the worst
# slew at the gate and the buffer.
proc try_hang {gate net cell driver} {
    set buffer [hang_gate $gate $net $cell $driver]
    estimate_parasitics -placement
    set slew [cell_slew $gate]
    if {$buffer ne ""} { set slew [expr {max($slew, [cell_slew $buffer])}] }
    return $slew
}

proc hang_sram_gates {} {
    set block [ord::get_db_block]
    set issue_pins [get_pins -hierarchical u_drain.group_read*/CLK]
    set order {}
    dict for {gate_name branch} $::clock_sram_gates {
        lassign [[$block findInst $gate_name] getLocation] gate_x gate_y
        lassign [[dict get $::clock_branch_drivers $branch] getLocation] x y
        lappend order [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $gate_name $branch]
    }
    foreach item [lsort -integer -decreasing -index 0 $order] {
        lassign $item - gate_name branch
        set gate [$block findInst $gate_name]
        lassign [$gate getLocation] gate_x gate_y
        regexp {^(.*\.u_bank_port)\.} $gate_name -> bank_port
        set port [port_registers $bank_port]
        # With CLOCK_HANG_MIDPOINT = 1 (layout file) a second-port gate aims
        # midway between its bank port and the read issue registers, which
        # calibrated branches can hold 0.1 ns apart on this estimate.
        set midpoint [expr {$::env(CLOCK_HANG_MIDPOINT) eq "1" && [string match "*u_clk1_gate*" $gate_name]}]
        set port_mean [hang_reference $port $issue_pins $midpoint]
        set candidates [hang_candidates $gate $branch $port_mean]
        set best ""
        foreach candidate $candidates {
            lassign $candidate guess distance net driver cells
            foreach cell $cells {
                set slew [try_hang $gate $net $cell $driver]
                set lead [expr {[hang_reference $port $issue_pins $midpoint] - [get_property [gate_macro_pin $gate] arrival_max_rise]}]
                set offset [expr {abs($lead)}]
                # Within the aim the offset decides, down to 60 ps, where the
                # lighter cell wins and leaves the tap net room for other
                # gates. A pin early by up to the trim range counts nearly as
                # well, since a delay cell brings it onto its registers, and a
                # late pin counts 50 ps worse, since routing set such pins
                # another 30 to 90 ps late in flow-30r. Above the aim the slew
                # decides.
                set rank [lsearch -exact {none clkbuf_4 clkinv_4 clkbuf_8 clkinv_8 clkbuf_16 clkinv_16} $cell]
                if {$lead > 0.06 && $lead <= $::env(SRAM_GATE_TRIM_RANGE)} {
                    set fit [expr {0.065 + 0.03 * $lead}]
                } elseif {$lead < -0.06} {
                    set fit [expr {$offset + 0.05}]
                } else {
                    set fit 0.06
                }
                set score [expr {$slew <= $::clock_slew_aim ? $fit + 0.001 * $rank : 100 + $slew}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $offset $slew $distance $net $cell $driver]
                }
            }
        }
        lassign $best score offset slew distance net cell driver
        hang_gate $gate $net $cell $driver
        estimate_parasitics -placement
        puts [format "clock_balance: %s on %s (%.0f um) through %s, %.3f ns off its bank port, slew %.3f ns" \
            $gate_name [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $cell $offset $slew]
    }
}

set ::clock_branch_pins [dict create]
set ::clock_route_offset [dict create]
set branch_setting [dict create]
dict for {branch driver} $::clock_branch_drivers {
    set output [lindex [lmap i [$driver getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    set pins [register_pins_below [$output getNet]]
    foreach twin [branch_twins $branch] { lappend pins {*}[register_pins_below [[cell_output $twin] getNet]] }
    dict set ::clock_branch_pins $branch $pins
    dict set ::clock_route_offset $branch 0.0
    regexp {_(\d+)$} [[$driver getMaster] getName] -> size
    dict set branch_setting $branch [list $size none]
}
set means [measure_branches]
puts [format "clock_balance: before %s" [join [lmap {b m} $means {format "%s %.3f" $b $m}] ", "]]

# The branches are brought to a common target: the latest branch at its
# fastest setting (its largest driver and no delay buffer), since no setting
# can bring that branch earlier. The gates branch sets it only less
# CLOCK_GATES_LEAD (layout file; 50 ps in release 3.0),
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
    set ::clock_fastest [dict create]
    dict for {branch driver} $::clock_branch_drivers {
        set_branch $branch $driver 16 none
        estimate_parasitics -placement
        dict set ::clock_fastest $branch [branch_mean $branch]
        if {$branch eq "gates"} {
            set gated [branch_mean $branch]
        } else {
            set target [expr {max($target, [branch_mean $branch])}]
        }
        set_branch $branch $driver {*}[dict get $::clock_branch_setting $branch]
        estimate_parasitics -placement
    }
    return [expr {max($target, $gated - $::env(CLOCK_GATES_LEAD))}]
}

proc balance_cost {branch target} {
    return [expr {([branch_mean $branch] - $target) ** 2}]
}

# SRAM clock pins must stay within reach of the registers that launch to and
# capture from their port: those of its bank port for both pins, and the
# drain's read issue registers for clk1. Each round reports the offsets
# beyond 120 ps, which leaves 30 ps of the bar for routing, as a cost. The
# branches are balanced on their means alone, since the gates were hung on
# balanced branches, and a branch held off its target for the pins of
# another kept the whole tree apart.
proc branch_of {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    while {$iterm ne "NULL"} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[regexp {^clock_branch_(.*)$} [$driver getName] -> branch]} { return $branch }
        if {[regexp {^clock_twin_(.*)_\d+$} [$driver getName] -> branch]} { return $branch }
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

proc collect_pin_groups {issue} {
    set issue_shares [branch_shares $issue]
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        regexp {^(.*\.u_bank_port)\.} [$macro getName] -> bank_port
        set port [port_registers $bank_port]
        set port_shares [branch_shares $port]
        foreach pin_name {clk0 clk1} {
            set pin [get_pins [$macro getName]/$pin_name]
            if {$pin_name eq "clk0"} {
                lappend ::clock_pin_groups [list $pin [branch_of $pin] $port $port_shares $port $port_shares]
            } else {
                lappend ::clock_pin_groups [list $pin [branch_of $pin] $port $port_shares $issue $issue_shares]
            }
        }
    }
    puts "clock_balance: [llength $::clock_pin_groups] SRAM clock pins, [llength $issue] read issue registers on [join [dict keys $issue_shares] {, }]"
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

proc branch_slew {branch driver} {
    set slew [cell_slew $driver]
    set index 0
    foreach twin [branch_twins $branch] {
        set slew [expr {max($slew, [cell_slew $twin])}]
        set pad [[ord::get_db_block] findInst clock_pad_${branch}_twin$index]
        if {$pad ne "NULL"} { set slew [expr {max($slew, [cell_slew $pad])}] }
        incr index
    }
    set pad [[ord::get_db_block] findInst clock_pad_$branch]
    if {$pad ne "NULL"} { set slew [expr {max($slew, [cell_slew $pad])}] }
    return $slew
}

proc balance_branches {label} {
    for {set round 1} {$round <= 4} {incr round} {
        set target [balance_target]
        dict for {branch driver} $::clock_branch_drivers {
            set best [dict get $::clock_branch_setting $branch]
            set best_cost [expr {[branch_slew $branch $driver] > $::clock_slew_aim ? 1e9 : [balance_cost $branch $target]}]
            set below ""
            set above ""
            foreach size [concat {16 8 4 2 1} [lmap size $::env(CLOCK_BRANCH_PLAIN_SIZES) { expr {"plain$size"} }]] {
                foreach pad [concat {none buf_16 buf_8 buf_4 buf_2 clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1} $::env(CLOCK_PAD_EXTRA)] {
                    set_branch $branch $driver $size $pad
                    estimate_parasitics -placement
                    if {[branch_slew $branch $driver] > $::clock_slew_aim} continue
                    set mean [branch_mean $branch]
                    if {$mean <= $target && ($below eq "" || $mean > [lindex $below 0])} { set below [list $mean $size $pad] }
                    if {$mean > $target && ($above eq "" || $mean < [lindex $above 0])} { set above [list $mean $size $pad] }
                    set cost [balance_cost $branch $target]
                    if {$cost < $best_cost} {
                        set best [list $size $pad]
                        set best_cost $cost
                    }
                }
            }
            set_branch $branch $driver {*}$best
            dict set ::clock_branch_setting $branch $best
            estimate_parasitics -placement
            puts [format "clock_balance: %s round %d, %s nearest below %s, above %s" $label $round $branch \
                [expr {$below eq "" ? "none" : [format "%.3f (%s %s)" {*}$below]}] \
                [expr {$above eq "" ? "none" : [format "%.3f (%s %s)" {*}$above]}]]
        }
        puts [format "clock_balance: %s round %d, target %.3f, pin cost %.4f, %s" $label $round $target [pin_cost] \
            [join [lmap {b m} [measure_branches] {format "%s %.3f" $b $m}] ", "]]
        puts [format "clock_balance: %s round %d, fastest %s" $label $round \
            [join [lmap {b m} $::clock_fastest {format "%s %.3f" $b $m}] ", "]]
        if {[branch_spread] < 0.04} break
    }
}

# The placement estimate misjudges the branches' routed wires unevenly (the
# drain column by about 0.15 ns, the west column by none). So the search is
# run again with each branch corrected by the difference between a trial
# global route and the placement estimate. A layout with calibrated offsets
# balances on them from the start, so that the SRAM gates are hung on
# branches where they will stay.
# CALIBRATED OFFSETS
# A layout file may give each branch's offset as measured on routed builds of
# that layout (CLOCK_ROUTE_OFFSETS, branch:offset in ns, the routed mean less
# the placement estimate of the branch in this measure; make
# clock-calibration). They then take the place of the trial route's offsets,
# which overestimated the derivative's routed branches by 0.13 to 0.33 ns,
# each by a different amount (specification, Clock balance of the
# derivative). Every branch must have one.
proc calibrated_branch_offsets {} {
    if {![info exists ::env(CLOCK_ROUTE_OFFSETS)] || ![llength $::env(CLOCK_ROUTE_OFFSETS)]} { return 0 }
    set calibrated [dict create]
    foreach item $::env(CLOCK_ROUTE_OFFSETS) {
        if {![regexp {^([a-z_]+):(-?[0-9.]+)$} $item -> branch offset]} {
            puts "clock_balance: ERROR CLOCK_ROUTE_OFFSETS item $item is not branch:offset"
            exit 1
        }
        dict set calibrated $branch $offset
    }
    foreach branch [dict keys $::clock_route_offset] {
        if {![dict exists $calibrated $branch]} {
            puts "clock_balance: ERROR CLOCK_ROUTE_OFFSETS gives no offset for branch $branch"
            exit 1
        }
    }
    foreach branch [dict keys $calibrated] {
        if {![dict exists $::clock_route_offset $branch]} {
            puts "clock_balance: ERROR CLOCK_ROUTE_OFFSETS names $branch, which is no branch of this tree"
            exit 1
        }
        dict set ::clock_route_offset $branch [dict get $calibrated $branch]
    }
    puts [format "clock_balance: calibrated route offsets %s" [join [lmap {b m} $::clock_route_offset {format "%s %.3f" $b $m}] ", "]]
    return 1
}

set ::clock_branch_setting $branch_setting
set calibrated [calibrated_branch_offsets]

# The branch that sets the target at its fastest loses the stages that its
# own tree adds above the tree builder's first level, and the next latest
# branch is then tried, until the latest branch has none or is on the feed
# net. Two forms occur:
# - A clock buffer root (and the copies that its splits made) on a branch
#   net over the aim: 0.42 ns at ss for its two stages.
# - On a trunk net that is not inverted, a clock buffer as the driver and
#   the tree builder's root inverter (and its copies) below it: the buffer
#   and root give way to one clock inverter of the buffer's size, which
#   keeps the registers' polarity (0.55 ns for the buffer and 0.33 ns for
#   the root at ss on the derivative's centre-east branch). The inverter
#   puts 38 fF on the trunk net where the buffer put 7.5 fF, so only the
#   latest branch takes it: three such inverters on one trunk net take it
#   over the aim (0.50 ns), which freezes every branch on it.
# The branch net, now over the aim, is split by twins of its driver. A
# branch on the feed net keeps its tree: the feed also carries the gates
# branch, and a twin there takes the feed over the aim, which freezes both
# branches on it.
proc flatten_branch {branch} {
    set driver [dict get $::clock_branch_drivers $branch]
    if {[[[driver_input $driver] getNet] getName] eq "clock_net_feed"} { return "" }
    set net [[cell_output $driver] getNet]
    set kinds {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$lib_cell eq ""} { return "" }
        lappend kinds [expr {[get_property $lib_cell is_inverter] ? "inverter" : ([get_property $lib_cell is_buffer] ? "buffer" : "other")}]
        lappend cells $inst
    }
    set kinds [lsort -unique $kinds]
    set buffer_driver [string match "*__clkbuf_*" [[$driver getMaster] getName]]
    if {$kinds eq "buffer" && [[ord::get_db_block] findInst clkbuf_root_$branch] ne "NULL"} {
        set change "loses its clock buffer root"
    } elseif {$kinds eq "inverter" && $buffer_driver} {
        set change "takes one inverter for its buffer and the root below it"
    } else {
        return ""
    }
    foreach cell $cells {
        set cell_net [[cell_output $cell] getNet]
        foreach iterm [$cell_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
        $cell setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $cell_net
    }
    if {$buffer_driver && $kinds eq "inverter"} {
        # The inverter's output pin is named apart from the buffer's, so the
        # driver is made anew under its name rather than swapped.
        regsub {__clkbuf_} [[$driver getMaster] getName] {__clkinv_} master
        set name [$driver getName]
        set input [[driver_input $driver] getNet]
        lassign [$driver getLocation] x y
        unset_dont_touch $name
        odb::dbInst_destroy $driver
        set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $input }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        set_dont_touch $name
        dict set ::clock_branch_drivers $branch $driver
        regexp {_(\d+)$} $master -> size
        dict set ::clock_branch_setting $branch [list $size none]
    }
    estimate_parasitics -placement
    if {[net_slew $net] > $::clock_slew_aim} {
        twin_branch_net $driver $net 1
        estimate_parasitics -placement
    }
    return $change
}

set tried_branches {}
while {1} {
    balance_target
    set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $::clock_fastest] 0]
    set before [dict get $::clock_fastest $latest]
    if {$latest in $tried_branches} break
    lappend tried_branches $latest
    set change [flatten_branch $latest]
    if {$change eq ""} break
    repair_clock_slew "$latest $change"
    balance_target
    puts [format "clock_balance: %s %s, %d twins, fastest %.3f (%.3f before)" $latest $change \
        [llength [branch_twins $latest]] [dict get $::clock_fastest $latest] $before]
}

balance_branches [expr {$calibrated ? "calibrated" : "placement"}]
hang_sram_gates
remove_idle_feeds
estimate_parasitics -placement
collect_pin_groups $issue
# The trial route serves the offsets only, so an edge over its capacity
# does not stop the tree stage; the stage after global routing judges the
# routes.
source $::env(FLOW_DIR)/global_route_pre.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/cts_trial_congestion.rpt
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
calibrated_branch_offsets
# The SRAM clock pins' offsets from their registers may be calibrated as
# well (CLOCK_PIN_ROUTE_OFFSETS, bank:pin:port:issue, the routed offset
# from the bank port and read issue registers less that of the placement
# estimate). Every pin must then have one.
proc calibrated_pin_offsets {} {
    if {![info exists ::env(CLOCK_PIN_ROUTE_OFFSETS)] || ![llength $::env(CLOCK_PIN_ROUTE_OFFSETS)]} return
    set calibrated [dict create]
    foreach item $::env(CLOCK_PIN_ROUTE_OFFSETS) {
        if {![regexp {^(\d+):(clk[01]):(-?[0-9.]+):(-?[0-9.]+)$} $item -> bank pin port issue]} {
            puts "clock_balance: ERROR CLOCK_PIN_ROUTE_OFFSETS item $item is not bank:pin:port:issue"
            exit 1
        }
        dict set calibrated "$bank $pin" [list $port $issue]
    }
    set ::clock_pin_route_offset [lmap group $::clock_pin_groups {
        set name [get_full_name [lindex $group 0]]
        if {![regexp {g_bank\[(\d+)\].*/(clk[01])$} $name -> bank pin] || ![dict exists $calibrated "$bank $pin"]} {
            puts "clock_balance: ERROR CLOCK_PIN_ROUTE_OFFSETS gives no offset for $name"
            exit 1
        }
        lassign [dict get $calibrated "$bank $pin"] port issue
        list 0.0 [expr {-$port}] [expr {-$issue}]
    }]
    puts "clock_balance: calibrated SRAM pin offsets for [llength $::clock_pin_route_offset] pins"
}
calibrated_pin_offsets
balance_branches routed
set branch_setting $::clock_branch_setting

# TWIN TRIMS
# The halves of a branch net reach their registers apart (up to 0.15 ns
# within a branch with two twins on one setting), so the branch driver and
# each twin then take a delay buffer of their own, the
# one that brings the mean of the registers below it nearest the branch's
# mean as balanced. Each buffer stands beside its driver or twin on the
# branch's trunk net, and only the slew of its own output net counts.
proc set_member_pad {branch member cell} {
    set block [ord::get_db_block]
    set suffix [expr {$member eq [dict get $::clock_branch_drivers $branch] ? "" : "_twin[lsearch -exact [branch_twins $branch] $member]"}]
    set kept [$member isDoNotTouch]
    unset_dont_touch [$member getName]
    set input [driver_input $member]
    set old_net [$input getNet]
    $input disconnect
    remove_pad $old_net
    if {$cell eq "none"} {
        $input connect $::clock_branch_trunk($branch)
    } else {
        lassign [$member getLocation] x y
        $input connect [add_pad $cell $branch$suffix $::clock_branch_trunk($branch) $x $y]
    }
    set_dont_touch [$member getName]
}

proc member_pad {member} {
    set net [[driver_input $member] getNet]
    if {![string match "clock_net_pad_*" [$net getName]]} { return none }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {}] }
    }
}

dict for {branch twins} $::clock_twins {
    set driver [dict get $::clock_branch_drivers $branch]
    set reference [mean_arrival [dict get $::clock_branch_pins $branch]]
    foreach member [concat [list $driver] $twins] {
        set pins [register_pins_below [[cell_output $member] getNet]]
        set best [member_pad $member]
        set before [mean_arrival $pins]
        set best_offset [expr {abs($before - $reference)}]
        foreach cell [concat {none buf_2 buf_4 buf_8 buf_16 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1} $::env(CLOCK_PAD_EXTRA)] {
            set_member_pad $branch $member $cell
            estimate_parasitics -placement
            if {[net_slew [[driver_input $member] getNet]] > $::clock_slew_aim} continue
            set offset [expr {abs([mean_arrival $pins] - $reference)}]
            if {$offset < $best_offset} {
                set best $cell
                set best_offset $offset
            }
        }
        set_member_pad $branch $member $best
        estimate_parasitics -placement
        puts [format "clock_balance: %s %s, delay buffer %s, %.3f ns (%.3f before) against the branch's %.3f ns" $branch [$member getName] \
            $best [mean_arrival $pins] $before $reference]
    }
}


# SRAM CLOCK PINS
# A macro's clock pins share a branch with its bank port registers, so no
# branch setting moves them apart, yet routed wires set them up to 0.19 ns
# before those registers (banks 6 and 7 in flow-20b) where the placement
# estimate read 0.09 ns. Each pin is judged with its own offset from the
# trial global route, and a pin more than 60 ps off its registers gets the
# delay cell, on a net of its own ahead of its gate, that brings it nearest
# them.
# A pair such as clkdlybuf4s25_1+clkdlybuf4s15_1 puts two cells in series
# (CLOCK_TRIM_PAIRS, layout file), for delays between single cells.
proc set_trim {pin_name cell} {
    set block [ord::get_db_block]
    set gate ""
    foreach candidate [[[$block findITerm $pin_name] getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set gate [$candidate getInst] }
    }
    set iterm [$gate findITerm CLK]
    $gate setDoNotTouch 0
    set trim_name "clock_trim_[regsub -all {[^A-Za-z0-9]+} $pin_name _]"
    foreach name [list ${trim_name}_2 $trim_name] {
        set old [$block findInst $name]
        if {$old eq "NULL"} continue
        foreach other [$old getITerms] {
            if {[$other isInputSignal]} { set net [$other getNet] }
        }
        set trim_net [$iterm getNet]
        $iterm disconnect
        unset_dont_touch $name
        odb::dbInst_destroy $old
        odb::dbNet_destroy $trim_net
        $iterm connect $net
    }
    if {$cell eq "none"} {
        $gate setDoNotTouch 1
        return
    }
    lassign [$iterm getAvgXY] - x y
    set cells [split $cell +]
    set names [expr {[llength $cells] == 1 ? [list $trim_name] : [list $trim_name ${trim_name}_2]}]
    set nets [expr {[llength $cells] == 1 ? [list ${trim_name}_net] : [list ${trim_name}_mid ${trim_name}_net]}]
    set net [$iterm getNet]
    $iterm disconnect
    foreach master $cells name $names net_name $nets {
        set net [[cell_output [add_clock_cell $master $name $net_name $x $y $net]] getNet]
        set_dont_touch $name
    }
    $iterm connect $net
    $gate setDoNotTouch 1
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

proc choose_issue_trim {label} {
    set trim [[ord::get_db_block] findInst clock_trim_issue]
    set best [expr {$trim eq "NULL" ? "none" : [regsub {^sky130_fd_sc_hd__} [[$trim getMaster] getName] {}]}]
    set best_offset [worst_pin_offset]
    set before $best_offset
    foreach cell {none clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1} {
        if {$cell eq $best} continue
        set_issue_trim $cell
        estimate_parasitics -placement
        if {$cell ne "none" && [cell_slew [[ord::get_db_block] findInst clock_trim_issue]] > $::clock_slew_aim} continue
        set trial [worst_pin_offset]
        if {$trial < $best_offset} {
            set best $cell
            set best_offset $trial
        }
    }
    set_issue_trim $best
    estimate_parasitics -placement
    puts [format "clock_balance: read issue registers%s, worst SRAM pin %.3f ns off, delay cell %s, then %.3f ns" \
        $label $before $best $best_offset]
}
choose_issue_trim ""

# Each pin is tried bare and with each delay cell, and keeps the choice that
# brings it nearest its registers on both the trial route and the placement
# estimate. Judged on the route alone, the cells overshot by up to 0.07 ns
# on the routed layout (flow-20d) and stood 0.17 ns off on the estimate
# (flow-20e), since a cell beside the pin changes the wire that the route's
# offset was read on.
proc trim_insts {pin_name} {
    set trim_name "clock_trim_[regsub -all {[^A-Za-z0-9]+} $pin_name _]"
    set insts {}
    foreach name [list $trim_name ${trim_name}_2] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} { lappend insts $inst }
    }
    return $insts
}

proc trim_cells {pin_name} {
    set insts [trim_insts $pin_name]
    if {![llength $insts]} { return none }
    return [join [lmap inst $insts { regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} }] +]
}

proc trim_slew {pin_name} {
    set slew 0.0
    foreach inst [trim_insts $pin_name] { set slew [expr {max($slew, [cell_slew $inst])}] }
    return $slew
}

proc gate_of_pin {pin_name} {
    foreach candidate [[[[ord::get_db_block] findITerm $pin_name] getNet] getITerms] {
        if {[$candidate isOutputSignal]} { return [$candidate getInst] }
    }
}

# The buffer or inverter beside a tree net's driver that feeds an SRAM
# clock pin's gate, if the pin has one
proc tap_of_pin {pin_name} {
    set block [ord::get_db_block]
    set gate [gate_of_pin $pin_name]
    set tap [$block findInst "clock_tap_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"]
    return [expr {$tap eq "NULL" ? "" : $tap}]
}

proc trim_pins {label} {
    for {set index 0} {$index < [llength $::clock_pin_groups]} {incr index} {
        set pin_name [get_full_name [lindex $::clock_pin_groups $index 0]]
        set current [trim_cells $pin_name]
        set offsets [pin_offsets $index]
        set best $current
        set best_offset [worst_offset $offsets]
        if {$best_offset <= 0.06} continue
        # With TRIM_TAP_SIZES (layout file), the buffer that feeds the pin's
        # gate from its tree net takes each of those sizes with each delay
        # cell, since one delay cell alone can step past the registers.
        set tap [tap_of_pin $pin_name]
        set tap_sizes [list ""]
        set tap_best ""
        if {$tap ne "" && [llength $::env(TRIM_TAP_SIZES)]} {
            set tap_best [regsub {^sky130_fd_sc_hd__} [[$tap getMaster] getName] {}]
            regexp {^([a-z0-9]+)_\d+$} $tap_best -> family
            set tap_sizes [lmap size $::env(TRIM_TAP_SIZES) { expr {"${family}_$size"} }]
        }
        set gate [gate_of_pin $pin_name]
        set gate_sizes [list ""]
        set gate_best ""
        if {[llength $::env(TRIM_GATE_SIZES)]} {
            set gate_best [regsub {^sky130_fd_sc_hd__} [[$gate getMaster] getName] {}]
            set gate_sizes [lmap size $::env(TRIM_GATE_SIZES) { expr {"sdlclkp_$size"} }]
        }
        foreach gate_size $gate_sizes {
            if {$gate_size ne ""} { swap_kept $gate sky130_fd_sc_hd__$gate_size }
            foreach tap_size $tap_sizes {
                if {$tap_size ne ""} { swap_kept $tap sky130_fd_sc_hd__$tap_size }
                foreach cell [concat {none clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} \
                    $::env(CLOCK_PAD_EXTRA) $::env(CLOCK_TRIM_PAIRS)] {
                    if {$cell eq $current && $tap_size eq "" && $gate_size eq ""} continue
                    set_trim $pin_name $cell
                    estimate_parasitics -placement
                    if {[trim_slew $pin_name] > $::clock_slew_aim} continue
                    if {$tap_size ne "" && [cell_slew $tap] > $::clock_slew_aim} continue
                    if {$gate_size ne "" && [cell_slew $gate] > $::clock_slew_aim} continue
                    set trial [worst_offset [pin_offsets $index]]
                    if {$trial < $best_offset} {
                        set best $cell
                        set best_offset $trial
                        if {$tap_size ne ""} { set tap_best $tap_size }
                        if {$gate_size ne ""} { set gate_best $gate_size }
                    }
                }
            }
        }
        if {$gate_best ne ""} { swap_kept $gate sky130_fd_sc_hd__$gate_best }
        if {$tap_best ne ""} { swap_kept $tap sky130_fd_sc_hd__$tap_best }
        set_trim $pin_name $best
        estimate_parasitics -placement
        puts [format "clock_balance: %s, %s %.3f %.3f ns off its registers (%.3f %.3f placed), delay cell %s%s%s, then %.3f ns" \
            $label $pin_name {*}$offsets $best [expr {$tap_best eq "" ? "" : ", tap $tap_best"}] \
            [expr {$gate_best eq "" ? "" : ", gate $gate_best"}] $best_offset]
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
# With CLOCK_ISSUE_SECOND_PASS = 1 (layout file) the read issue registers'
# delay cell is chosen again once the early pins carry their delay cells,
# since the first choice is held by the pin farthest off, which its own
# delay cell mends, and the pins are trimmed once more.
if {$::env(CLOCK_ISSUE_SECOND_PASS) eq "1"} {
    choose_issue_trim " after the trim"
    trim_pins retrim
}
# A pin still more than CLOCK_REHANG_LIMIT (layout file) off its registers
# after the trims hangs again, on the net that its offsets as the trims
# measure them (calibrated) put nearest, an early pin counting nearly as on
# time up to the trim range, and is trimmed again. The branches' settings
# change after the gates are first hung, which can leave a pin late that no
# delay cell mends. The limit leaves room for the difference between the
# tree stage's calibrated offsets and the routed ones.
proc rehang_late_pins {} {
    set block [ord::get_db_block]
    set moved 0
    for {set index 0} {$index < [llength $::clock_pin_groups]} {incr index} {
        if {[worst_offset [pin_offsets $index]] <= $::env(CLOCK_REHANG_LIMIT)} continue
        set pin_name [get_full_name [lindex $::clock_pin_groups $index 0]]
        set before [pin_offsets $index]
        set_trim $pin_name none
        set gate [gate_of_pin $pin_name]
        set gate_name [$gate getName]
        regexp {^(.*\.u_bank_port)\.} $gate_name -> bank_port
        set port_mean [mean_arrival [port_registers $bank_port]]
        set best ""
        foreach candidate [hang_candidates $gate [dict get $::clock_sram_gates $gate_name] $port_mean] {
            lassign $candidate guess distance net driver cells
            foreach cell $cells {
                set slew [try_hang $gate $net $cell $driver]
                set offsets [pin_offsets $index]
                set late [expr {max(0.0, [tcl::mathfunc::max {*}$offsets])}]
                set early [expr {max(0.0, -[tcl::mathfunc::min {*}$offsets])}]
                if {$late > 0.06} {
                    set fit [expr {$late + 0.05 + 0.03 * $early}]
                } elseif {$early > $::env(SRAM_GATE_TRIM_RANGE)} {
                    set fit [expr {$early + 0.05}]
                } elseif {$early > 0.06} {
                    set fit [expr {0.065 + 0.03 * $early}]
                } else {
                    set fit 0.06
                }
                set score [expr {$slew <= $::clock_slew_aim ? $fit : 100 + $slew}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $net $cell $driver]
                }
            }
        }
        lassign $best score net cell driver
        hang_gate $gate $net $cell $driver
        estimate_parasitics -placement
        puts [format "clock_balance: %s %s ns off its registers hangs again on %s through %s, then %s ns" $pin_name \
            [join [lmap v $before {format %.3f $v}] " "] [$net getName] $cell [join [lmap v [pin_offsets $index] {format %.3f $v}] " "]]
        incr moved
    }
    remove_idle_feeds
    estimate_parasitics -placement
    return $moved
}
if {[rehang_late_pins]} {
    choose_issue_trim " after the pins hung again"
    trim_pins "hung again"
}

measure_pin_offsets
calibrated_pin_offsets
puts [format "clock_balance: worst SRAM pin after the trim %.3f ns off its registers, trial route or placement estimate" \
    [worst_pin_offset]]
for {set index 0} {$index < [llength $::clock_pin_groups]} {incr index} {
    lassign [lindex $::clock_pin_route_offset $index] pin_offset port_offset issue_offset
    puts [format "clock_balance: %s trial route offset %.3f %.3f, placement estimate %.3f %.3f" \
        [get_full_name [lindex $::clock_pin_groups $index 0]] [expr {$pin_offset - $port_offset}] \
        [expr {$pin_offset - $issue_offset}] {*}[lrange [pin_offsets $index] 2 3]]
}
dict for {branch pins} $::clock_branch_pins {
    puts [format "clock_balance: %s placement estimate %.3f after the balance" $branch [mean_arrival $pins]]
}

dict for {branch driver} $::clock_branch_drivers {
    lassign [dict get $branch_setting $branch] size pad
    puts [format "clock_balance: %-12s %s, delay buffer %s" $branch [[$driver getMaster] getName] $pad]
}
# PORT REGISTERS
# Sign-off holds the registers on the acquisition clock's port paths to
# 0.084 ns of the mean arrival at every corner (port_skew_ns, a goal of the
# project). The branches are balanced on their means, and a leaf at the near
# end of a branch can hold its port registers well before the mean (up to
# 0.117 ns on the leaf nearest a branch's root). Each leaf net whose port registers stand more
# than 0.04 ns before the mean of all registers, in the balance's measure,
# gives them a delay cell on a net of their own, the one that brings them
# nearest the mean within the aim.
proc port_register_pins {} {
    set pins {}
    set inputs [get_ports -quiet {adc_data[*] adc_trig[*] drain_ready}]
    set outputs [get_ports -quiet {drain_data[*] drain_tag[*] drain_valid}]
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock]} { lappend pins [get_full_name $clock] }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {[regexp {/CLK$} [get_full_name $pin]]} { lappend pins [get_full_name $pin] }
    }
    return [lsort -unique $pins]
}

proc all_register_mean {} {
    set sum 0.0
    set count 0
    dict for {branch pins} $::clock_branch_pins {
        set offset [dict get $::clock_route_offset $branch]
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise] + $offset}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Puts a delay cell of the given kind at (x, y) between a leaf net and the
# named register clock pins, and returns it.
proc insert_port_trim {name cell leaf_net names x y} {
    set block [ord::get_db_block]
    set trim [add_clock_cell $cell $name ${name}_net $x $y $leaf_net]
    set trim_net [[cell_output $trim] getNet]
    foreach pin_name $names {
        set iterm [$block findITerm $pin_name]
        $iterm disconnect
        $iterm connect $trim_net
    }
    return $trim
}

proc trim_port_registers {} {
    set block [ord::get_db_block]
    set branch_offset [dict create]
    dict for {branch pins} $::clock_branch_pins {
        foreach pin $pins { dict set branch_offset [get_full_name $pin] [dict get $::clock_route_offset $branch] }
    }
    set leaves [dict create]
    foreach name [port_register_pins] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $branch_offset $name]} continue
        dict lappend leaves [[$iterm getNet] getName] $name
    }
    set mean [all_register_mean]
    set index 0
    dict for {leaf names} $leaves {
        set pins [lmap name $names {get_pins $name}]
        set offset [dict get $branch_offset [lindex $names 0]]
        set before [expr {[mean_arrival $pins] + $offset - $mean}]
        if {$before >= -0.04} continue
        set name clock_trim_port_$index
        incr index
        set leaf_net [$block findNet $leaf]
        lassign [[$block findITerm [lindex $names 0]] getAvgXY] - x y
        set best none
        set best_offset [expr {abs($before)}]
        foreach cell {clkbuf_1 clkbuf_2 clkbuf_4 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1} {
            set trim [insert_port_trim $name $cell $leaf_net $names $x $y]
            set trim_net [[cell_output $trim] getNet]
            estimate_parasitics -placement
            set trial [expr {[mean_arrival $pins] + $offset - $mean}]
            if {[cell_slew $trim] <= $::clock_slew_aim && abs($trial) < $best_offset} {
                set best $cell
                set best_offset [expr {abs($trial)}]
            }
            foreach pin_name $names {
                set iterm [$block findITerm $pin_name]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $trim_net
        }
        if {$best ne "none"} {
            insert_port_trim $name $best $leaf_net $names $x $y
            set_dont_touch $name
        }
        estimate_parasitics -placement
        puts [format "clock_balance: %d port registers on %s %.3f ns off the mean, delay cell %s, then %.3f ns" \
            [llength $names] $leaf $before $best [expr {[mean_arrival $pins] + $offset - $mean}]]
    }
}
trim_port_registers

repair_clock_slew "after the balance"

