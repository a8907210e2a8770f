set block [ord::get_db_block]
set root_master  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter     [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_stages 3
set tree_nets    {}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets take names apart from their drivers', since a SPEF reader takes
# NAME:N for a pin of instance NAME where both exist.
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# FLOORPLAN BY QUERY
# The spine lies between the two macro rows and the columns split at the
# channel centres. Where the layout names a drain column of its own, it
# starts east of the last macro; otherwise the last column holds the drain.
set port [$block findBTerm acq_clk]
set clock_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_y [micron [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set row_spans {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] < $die_middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
        lappend row_spans [list [$box xMin] [$box xMax]]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_y [micron [expr {($south_top + $north_bottom) / 2}]]
set ::clock_rows_bottom [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
set ::clock_rows_top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
set ::clock_rows_west [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
set ::clock_rows_east [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
set row_spans [lsort -integer -index 0 $row_spans]
set ::clock_column_edges {}
for {set i 1} {$i < [llength $row_spans]} {incr i} {
    lappend ::clock_column_edges [micron [expr {([lindex $row_spans $i-1 1] + [lindex $row_spans $i 0]) / 2}]]
}
lappend ::clock_column_edges [micron [lindex $row_spans end 1]]
set ::clock_column_names $::env(CLOCK_COLUMNS)
set ::clock_column_edges [lrange $::clock_column_edges 0 [expr {[llength $::clock_column_names] - 2}]]

proc column_of {x} {
    set index 0
    foreach edge $::clock_column_edges {
        if {$x < $edge} break
        incr index
    }
    return [lindex $::clock_column_names $index]
}

# OUTER CHANNELS
# Registers in the channel below the south row or above the north row, over
# the macros' span, stand a macro's height from the spine. Where the layout
# names that channel in CLOCK_CHANNEL_BRANCHES they form a branch of their
# own (see BRANCHES), so that no branch net of the spine runs out to them.
proc channel_of {x y} {
    if {$x < $::clock_rows_west || $x > $::clock_rows_east} { return "" }
    if {$y < $::clock_rows_bottom} { return south }
    if {$y > $::clock_rows_top} { return north }
    return ""
}

# CLOCK GATES
# The placer leaves the FIFO's gates together at its east end. Each moves to
# the centre of the registers it gates, which shortens its tree by about
# 400 um of wire. The SRAM clock gates stay beside their macro pins.
proc sram_gate {inst} {
    if {![string match "*dlclkp*" [[$inst getMaster] getName]]} { return 0 }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match "*dlclkp*" [[$gate getMaster] getName]] || [sram_gate $gate]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[[output_of $gate] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
}

# UNITS
# A unit whose registers span less than a column is clocked from one branch,
# the branch of the column that holds most of them, because its internal
# paths are the longest of the block (the scaler's carry chains) and would
# otherwise start and end on different branches.
set unit_span [expr {double($::env(CLOCK_UNIT_SPAN))}]
set unit_columns [dict create]
set unit_low [dict create]
set unit_high [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    set box [$inst getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict lappend unit_columns $unit [column_of $x]
    dict set unit_low $unit [expr {[dict exists $unit_low $unit] ? min([dict get $unit_low $unit], $x) : $x}]
    dict set unit_high $unit [expr {[dict exists $unit_high $unit] ? max([dict get $unit_high $unit], $x) : $x}]
}
set unit_branch [dict create]
dict for {unit columns} $unit_columns {
    if {[dict get $unit_high $unit] - [dict get $unit_low $unit] >= $unit_span} continue
    set counts [dict create]
    foreach column $columns { dict incr counts $column }
    dict set unit_branch $unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
puts "clock_tree: units on one branch: $unit_branch"

# SINKS
# Registers go to the branch of their unit or else to the column they stand
# in, and the FIFO's clock gates to a branch of their own. Each SRAM clock
# gate joins the branch of the column that holds most of the registers of
# its bank port, since the balance holds its macro pin to those. The gates of
# banks 3 and 7 stand in the east column, whose branch hangs on the last
# trunk net and reaches them too late for the gate's delay.
# The SRAM gates stay off the tree while it is built. The builder reached them early
# to make up for the gate's own delay, which set the registers of a branch
# up to 0.3 ns later, and hung some on the branch net itself, so the balance
# hangs each on a tree net of its branch afterwards.
set branch_sinks [dict create]
set port_columns [dict create]
set sram_gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_box [$iterm getBBox]
    set sink [list $iterm [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
        [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    if {[[$inst getMaster] isBlock]} {
        utl::error FLW 930 "[$inst getName]/[[$iterm getMTerm] getName] is on the clock net without its gate."
    }
    if {[sram_gate $inst]} {
        lappend sram_gates $inst
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    set channel [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match "*dlclkp*" [[$inst getMaster] getName]]} {
        set branch gates
    } elseif {$channel ne "" && $channel in $::env(CLOCK_CHANNEL_BRANCHES)} {
        set branch $channel
    } elseif {[dict exists $unit_branch $unit]} {
        set branch [dict get $unit_branch $unit]
    } else {
        set branch [column_of $x]
    }
    dict lappend branch_sinks $branch $sink
    if {[regexp {^(.*\.u_bank_port)\.} [$inst getName] -> bank_port]} {
        dict lappend port_columns $bank_port $branch
    }
}
set ::clock_sram_gates [dict create]
foreach gate $sram_gates {
    regexp {^(.*\.u_bank_port)\.} [$gate getName] -> bank_port
    set counts [dict create]
    foreach column [dict get $port_columns $bank_port] { dict incr counts $column }
    set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set ::clock_sram_gates [$gate getName] $branch
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    $gate setDoNotTouch 1
    puts "clock_tree: [$gate getName] joins the $branch branch"
}

# ROOT AND TRUNK
# The trunk runs along the spine's centre line from the port to the centre
# of the drain column, in equal segments, and trunk net k is inverted for
# odd k. Its cells and the branch drivers are kept from the stock flow's
# step that copies clock inverters out to their loads before the tree is
# built.
set drain_x 0.0
foreach sink [dict get $branch_sinks drain] { set drain_x [expr {$drain_x + [lindex $sink 1]}] }
set drain_x [expr {$drain_x / [llength [dict get $branch_sinks drain]]}]
set root_x [expr {[micron [$core xMin]] + 2.0}]
set segment [expr {($drain_x - $root_x) / ($trunk_stages + 1)}]

set root [add_cell $root_master clock_root $root_x $port_y]
set trunk_nets [list [add_net clock_net_trunk_0]]
[output_of $root] connect [lindex $trunk_nets 0]
set trunk_starts [list $root_x]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set x [expr {$root_x + $stage * $segment}]
    set cell [add_cell $inverter clock_trunk_$stage $x $spine_y]
    [input_of $cell] connect [lindex $trunk_nets end]
    lappend trunk_nets [add_net clock_net_trunk_$stage]
    [output_of $cell] connect [lindex $trunk_nets end]
    lappend trunk_starts $x
    set_dont_touch [$cell getName]
}
lappend tree_nets {*}$trunk_nets

# BRANCHES
# Each branch driver is an inverter at the centre of its sinks, on an
# inverted net. The trunk stays light, so that it is fast for the drain
# column at its end: the centre columns hang on the first trunk net and the
# east and drain columns on the last. The gates and the west column share a
# feed inverter beside the root, which keeps their wires off the root's net
# and gives the gates, whose trees are the deepest, the earliest tap. The
# driver of a branch in an outer channel stands in the spine at the mouth of
# the channel between macros nearest its sinks, and its own net runs down
# the channel. It hangs on the second trunk net. A layout may move branches
# to other trunk nets (CLOCK_TAPS, branch:stage), to keep the trunk's slew
# within the balance's aim or a tap short. The second trunk net is not
# inverted, so the drivers on it are buffers.
set feed [add_cell $inverter clock_feed [expr {$root_x + 12.0}] $port_y]
[input_of $feed] connect [lindex $trunk_nets 0]
set feed_net [add_net clock_net_feed]
[output_of $feed] connect $feed_net
set_dont_touch [$feed getName]
set taps [dict create west $feed_net gates $feed_net centre_west [lindex $trunk_nets 1] \
    centre_east [lindex $trunk_nets 1] east [lindex $trunk_nets 3] drain [lindex $trunk_nets 3] \
    south [lindex $trunk_nets 2] north [lindex $trunk_nets 2]]
foreach item $::env(CLOCK_TAPS) {
    lassign [split $item :] branch stage
    dict set taps $branch [lindex $trunk_nets $stage]
}
set branch_drivers [dict create]
dict for {branch sinks} $branch_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$branch in {south north}} {
        set mouth ""
        for {set i 1} {$i < [llength $row_spans]} {incr i} {
            set centre [micron [expr {([lindex $row_spans $i-1 1] + [lindex $row_spans $i 0]) / 2}]]
            if {$mouth eq "" || abs($centre - $x) < abs($mouth - $x)} { set mouth $centre }
        }
        set x $mouth
        set y [expr {$branch eq "south" ? [micron $south_top] + 10.0 : [micron $north_bottom] - 10.0}]
    }
    set tap [dict get $taps $branch]
    set even [expr {[dict get $taps $branch] in [list [lindex $trunk_nets 0] [lindex $trunk_nets 2]]}]
    set driver [add_cell [expr {$even ? $root_master : $inverter}] clock_branch_$branch $x $y]
    [input_of $driver] connect $tap
    set net [add_net clock_net_branch_$branch]
    [output_of $driver] connect $net
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        [$iterm getInst] setDoNotTouch $kept
    }
    set_dont_touch [$driver getName]
    dict set branch_drivers $branch $driver
    lappend tree_nets $net
    puts [format "clock_tree: branch %-12s %5d sinks at (%.0f, %.0f) on %s" \
        $branch [llength $sinks] $x $y [$tap getName]]
}
[input_of $root] connect $clock_net
puts [format "clock_tree: root at (%.0f, %.0f), trunk on y = %.1f, %d stages %.0f um apart" \
    $root_x $port_y $spine_y $trunk_stages $segment]

# GATED NETS
foreach gate_sink [dict get $branch_sinks gates] {
    set gate [[lindex $gate_sink 0] getInst]
    lappend tree_nets [[output_of $gate] getNet]
}

# LEGAL SITES FOR THE NEW CELLS
global_connect
detailed_placement

# NON-DEFAULT RULE
# Trunk and branch wires get double width and spacing on met3 and met4
# (0.6 um), which halves their resistance and their coupling to the buses
# along the spine. The tree is routed from met3 up, so met1 and met2 carry
# only the pin connections and keep their default 0.14 um, where a wider
# wire would block the neighbouring pins.
create_ndr -name clock_trunk -spacing {met1 0.14 met2 0.14 met3 0.6 met4 0.6} -width {met1 0.14 met2 0.14 met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
dict for {branch driver} $branch_drivers {
    if {$branch ne "gates"} {
        assign_ndr -ndr clock_trunk -net [[[output_of $driver] getNet] getName]
    }
}

# TREE BUILDER BELOW THE BRANCHES
# Only the branch nets, the gated nets and pclk are built, with the settings
# that the budget gives. The gates branch driver stands among its 15 gates
# and drives them without a tree, which takes a level off the deepest trees.
set build_names {}
foreach net [lrange $tree_nets [llength $trunk_nets] end] {
    if {[$net getName] eq "clock_net_branch_gates"} continue
    lappend build_names [$net getName]
}
lappend build_names [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $build_names {*}$::env(CLOCK_TREE_ARGS)]
set ::clock_branch_drivers $branch_drivers
set ::clock_trunk_nets $trunk_nets
