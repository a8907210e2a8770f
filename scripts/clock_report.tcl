foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}

# LAYOUT AND PARASITICS
# The final layout is read as its hand-off DEF with each corner's SPEF, an
# earlier stage as its database with the estimate of that stage.
if {$::env(SPEF) ne ""} {
    foreach lef $::env(REPORT_LEFS) {
        read_lef $lef
    }
    read_def $::env(REPORT_DEF)
} else {
    read_db $::env(ODB)
}
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(REPORT_RC)
    estimate_parasitics -$::env(REPORT_PARASITICS)
}
set tag "clock_report $::env(REPORT_MODE) $::env(REPORT_CORNER)"
set limit $::env(BALANCE_LIMIT)
set failures 0

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Latency of a rising-edge clock pin: midway between its early and late
# arrival.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2}]
}

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan was sized.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*__fill_*" [$master getName]] || [string match "*decap*" [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "%s utilization %.2f" $tag [expr {100.0 * $used / $core_area}]]

# LATENCY AND SKEW
# The timer does not mark the SRAMs as macros, so the database's master
# decides which clock pins are registers.
proc on_macro {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    set values {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[on_macro $pin]} continue
        lappend values [latency $pin]
    }
    if {![llength $values]} {
        puts "$tag FAIL $name reaches no register"
        incr failures
        continue
    }
    lassign [stats $values] low mean high
    set text [sta::with_output_to_variable report {report_clock_skew -setup -clock $name -digits 4}]
    set skew [expr {[regexp {([-\d.]+)\s+setup skew} $report -> value] ? $value : "none"}]
    puts [format "%s %s registers %d latency min %.4f mean %.4f max %.4f spread %.4f setup_skew %s" \
        $tag $name [llength $values] $low $mean $high [expr {$high - $low}] $skew]
    # MEAN INSERTION BAR
    # The acquisition clock's mean register insertion at ss on the final
    # layout is held to CLOCK_MEAN_BAR (specification, Budget). A layout
    # whose mean is listed as open (CLOCK_MEAN_OPEN, the figure and its
    # reason, from the Makefile) is reported open rather than failed, and an
    # entry under which the mean meets the bar fails, since it must go.
    if {$name eq "acq_clk" && $::env(CLOCK_MEAN_BAR) ne "" && [string match "ss_*" $::env(REPORT_CORNER)]} {
        set bar $::env(CLOCK_MEAN_BAR)
        if {$mean > $bar && $::env(CLOCK_MEAN_OPEN) ne ""} {
            puts [format "%s OPEN %s mean insertion %.3f ns over the bar of %.3f ns, listed as open: %s" \
                $tag $name $mean $bar $::env(CLOCK_MEAN_OPEN)]
        } elseif {$mean > $bar} {
            puts [format "%s FAIL %s mean insertion %.3f ns over the bar of %.3f ns" $tag $name $mean $bar]
            incr failures
        } elseif {$::env(CLOCK_MEAN_OPEN) ne ""} {
            puts [format "%s FAIL %s mean insertion %.3f ns meets the bar of %.3f ns, yet it is listed as open" \
                $tag $name $mean $bar]
            incr failures
        } else {
            puts [format "%s %s mean insertion %.3f ns within the bar of %.3f ns" $tag $name $mean $bar]
        }
    }
}

# TREE SIZE AND DEPTH
# Buffers and inverters of each clock network, and the number of them on the
# way from the port to each register.
set behind_gate [dict create]
foreach port_name {acq_clk pclk} {
    set cells 0
    set depths {}
    set front [list [list [[$block findBTerm $port_name] getNet] 0 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth gated
            if {$net eq ""} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
                }
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    incr cells
                    lappend next [list $output [expr {$depth + 1}] $gated]
                } elseif {[string match "*dlclkp*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [list $output $depth 1]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend depths $depth
                    dict set behind_gate [$inst getName] $gated
                }
            }
        }
        set front $next
    }
    lassign [stats $depths] low mean high
    puts [format "%s %s tree buffers %d levels %d to %d" $tag $port_name $cells $low $high]
}

# TREE SLEW
# Largest slew at any pin of each clock's network, from its source port
# through buffers, inverters, clock gates and clock muxes to the register and
# SRAM clock pins, against the constraints' clock-path limit.
set slew_limit $::env(CLOCK_SLEW_LIMIT)
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set nets {}
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    set tree_pins {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                lappend tree_pins $iterm
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                if {$lib_cell eq ""} continue
                if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]
                    && ![string match "*dlclkp*" [$master getName]] && ![string match "*mux*" [$master getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    if {![llength $tree_pins]} {
        puts "$tag FAIL $name has no tree pins"
        incr failures
        continue
    }

    set worst 0.0
    set worst_pin ""
    set unread 0
    set over 0
    foreach iterm $tree_pins {
        set pin [sta::db_to_sta_pin $iterm]
        if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
            if {!$unread} { puts "$tag FAIL $name slew not read at [get_full_name $pin] ($slew)" }
            incr unread
            continue
        }
        if {$slew > $slew_limit} {
            if {$over < 10} { puts [format "%s FAIL %s slew %.3f ns at %s over the limit of %.3f ns" $tag $name $slew [get_full_name $pin] $slew_limit] }
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$over} {
        puts "$tag FAIL $name slew over the limit at $over of [llength $tree_pins] tree pins"
        incr failures
    }
    if {$unread} {
        puts "$tag FAIL $name slew not read at $unread of [llength $tree_pins] tree pins"
        incr failures
        continue
    }
    puts [format "%s %s tree slew max %.3f ns at %s (%d pins, limit %.3f ns)" $tag $name $worst $worst_pin [llength $tree_pins] $slew_limit]
}

# COLUMNS
# Mean register latency per bank column and behind the clock gates, with the
# columns split at the channel centres as the tree is built.
set edges {}
set spans {}
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $middle} {
        lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend edges [expr {([lindex $spans $i-1 1] + [lindex $spans $i 0]) / 2}]
}
lappend edges [lindex $spans end 1]
set column_names $::env(CLOCK_COLUMNS)
set edges [lrange $edges 0 [expr {[llength $column_names] - 2}]]
set column_values [dict create]
foreach pin [all_registers -clock acq_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[on_macro $pin]} continue
    set inst [$block findInst [get_full_name $cell]]
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set index 0
    foreach edge $edges {
        if {$x < $edge} break
        incr index
    }
    set group [lindex $column_names $index]
    if {[dict exists $behind_gate [$inst getName]] && [dict get $behind_gate [$inst getName]]} {
        set group gated
    }
    dict lappend column_values $group [latency $pin]
}
foreach group [concat $column_names gated] {
    if {![dict exists $column_values $group]} continue
    lassign [stats [dict get $column_values $group]] low mean high
    puts [format "%s column %s registers %d latency min %.4f mean %.4f max %.4f" \
        $tag $group [llength [dict get $column_values $group]] $low $mean $high]
}

# BRANCHES
# Registers and SRAM clock pins below each branch driver (clock_branch_NAME,
# and its twins clock_twin_NAME_N),
# traced up the tree through buffers, inverters, delay cells and clock
# gates; a pin that meets no branch driver on its way to the port counts to
# the trunk. The flow balances these branches, so their means at each stage
# show what the balance set and what routing moved.
set ::branch_of_net [dict create]
proc branch_of_net {net} {
    if {[dict exists $::branch_of_net [$net getName]]} { return [dict get $::branch_of_net [$net getName]] }
    set branch trunk
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^clock_branch_(.+)$} [$inst getName] -> name] || [regexp {^clock_twin_(.+)_\d+$} [$inst getName] -> name]} {
            set branch $name
            break
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getName] ni {A CLK}} continue
            set branch [branch_of_net [$input getNet]]
        }
    }
    dict set ::branch_of_net [$net getName] $branch
    return $branch
}
set branch_values [dict create]
foreach pin [all_registers -clock acq_clk -clock_pins] {
    if {[on_macro $pin]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    dict lappend branch_values [branch_of_net [$iterm getNet]] [latency $pin]
}
foreach branch [lsort [dict keys $branch_values]] {
    lassign [stats [dict get $branch_values $branch]] low mean high
    puts [format "%s branch %s registers %d latency min %.4f mean %.4f max %.4f" \
        $tag $branch [llength [dict get $branch_values $branch]] $low $mean $high]
}

# CALIBRATED FIGURES
# On a placement estimate at ss, with the layout's calibrated route offsets
# (CLOCK_ROUTE_OFFSETS, in the balance's measure: late arrival at ss), each
# register's latency is scaled by its branch's offset over its late arrival,
# which gives the latency that the routed layout is expected to show. The
# tree is judged on these before it is routed.
if {$::env(SPEF) eq "" && $::env(REPORT_PARASITICS) eq "placement" && [string match "ss_*" $::env(REPORT_CORNER)]
    && [info exists ::env(CLOCK_ROUTE_OFFSETS)] && [llength $::env(CLOCK_ROUTE_OFFSETS)]} {
    set offsets [dict create]
    foreach item $::env(CLOCK_ROUTE_OFFSETS) {
        lassign [split $item :] branch offset
        dict set offsets $branch $offset
    }
    set calibrated [dict create]
    set all {}
    foreach pin [all_registers -clock acq_clk -clock_pins] {
        if {[on_macro $pin]} continue
        set branch [branch_of_net [[$block findITerm [get_full_name $pin]] getNet]]
        if {![dict exists $offsets $branch]} {
            puts "$tag FAIL no calibrated offset for branch $branch"
            incr failures
            break
        }
        set late [get_property $pin arrival_max_rise]
        set value [expr {[latency $pin] * ($late + [dict get $offsets $branch]) / $late}]
        dict lappend calibrated $branch $value
        lappend all $value
    }
    if {[llength $all]} {
        lassign [stats $all] low mean high
        puts [format "%s calibrated acq_clk registers %d latency min %.4f mean %.4f max %.4f spread %.4f" \
            $tag [llength $all] $low $mean $high [expr {$high - $low}]]
        foreach branch [lsort [dict keys $calibrated]] {
            lassign [stats [dict get $calibrated $branch]] low mean high
            puts [format "%s calibrated branch %s latency min %.4f mean %.4f max %.4f" $tag $branch $low $mean $high]
        }
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
    regexp {g_bank\\?\[(\d+)\\?\]} [get_full_name $macro] -> bank
    foreach clock_pin {clk0 clk1} {
        set iterm [$block findITerm [get_full_name $macro]/$clock_pin]
        puts [format "%s branch of bank %d %s %s" $tag $bank $clock_pin [branch_of_net [$iterm getNet]]]
    }
}

# SRAM CLOCK PINS
# Each macro's clock pins against the bank_port registers beside it, and clk1
# also against the drain's read issue registers that drive its second port.
set issue {}
foreach pin [get_pins -hierarchical u_drain.group_read*/CLK] { lappend issue [latency $pin] }
set issue_mean [lindex [stats $issue] 1]
foreach macro [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
    regexp {g_bank\\?\[(\d+)\\?\]} [get_full_name $macro] -> bank
    set port {}
    foreach pin [get_pins -hierarchical "g_bank\\\[$bank\\\].u_bank_port.*/CLK"] {
        if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend port [latency $pin]
    }
    set port_mean [lindex [stats $port] 1]
    foreach clock_pin {clk0 clk1} {
        set at [latency [get_pins [get_full_name $macro]/$clock_pin]]
        set offset_port [expr {$at - $port_mean}]
        # Port 0 takes its requests from the bank port alone.
        set offset_issue [expr {$clock_pin eq "clk0" ? $offset_port : $at - $issue_mean}]
        puts [format "%s bank %d %s %.4f bank_port %.4f (%d) drain_issue %.4f (%d) offset %.4f %.4f" \
            $tag $bank $clock_pin $at $port_mean [llength $port] $issue_mean [llength $issue] $offset_port $offset_issue]
        if {abs($offset_port) > $limit || abs($offset_issue) > $limit} {
            puts "$tag FAIL bank $bank $clock_pin is more than $limit ns off its registers"
            incr failures
        }
    }
}
# CLOCK GATING CHECKS
# Setup and hold of every clock gate's enable against its clock, for the
# SRAM gates and the FIFO's gates apart.
foreach group {sram fifo} {
    set setup ""
    set hold ""
    set gates 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"] {
        set is_sram [string match "*u_sram.u_clk*_gate*" [get_full_name $cell]]
        if {($group eq "sram") != $is_sram} continue
        incr gates
        set pin [get_pins [get_full_name $cell]/GATE]
        foreach kind {setup hold} property {slack_max slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {[set $kind] eq "" || $slack < [set $kind]} { set $kind $slack }
        }
    }
    if {$setup eq "" || $hold eq ""} {
        puts "$tag FAIL $group clock gates: enable not timed ($gates gates)"
        incr failures
        continue
    }
    puts [format "%s %s clock gates %d enable setup %.3f hold %.3f" $tag $group $gates $setup $hold]
    if {$setup < 0 || $hold < 0} {
        puts "$tag FAIL $group clock gate enable misses its check"
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "$tag done"
