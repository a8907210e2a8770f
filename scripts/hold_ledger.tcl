# Hold repair ledger: what one repair call did to hold, end by end.
#
# hold_ledger_open STAGE notes every instance's master and the hold slack of
# every end below HOLD_LEDGER_WINDOW ns. hold_ledger_close STAGE MARGIN then
# finds the hold cells that the call added (named hold*), follows each chain
# of them to the pins that it pads, and classes each padded end by its slack
# before the call against MARGIN, or MARGIN plus HOLD_LEDGER_EXTRA at the
# ends that match HOLD_LEDGER_EXTRA_ENDS. Where the call also repaired setup
# first, the slack that hold repair saw is estimated as the slack after the
# call less the delay of the chain. Tables go to HOLD_LEDGER_DIR.

proc hold_ledger_window {} {
    if {[info exists ::env(HOLD_LEDGER_WINDOW)]} { return $::env(HOLD_LEDGER_WINDOW) }
    return 0.5
}

proc hold_ledger_extra {end} {
    if {![info exists ::env(HOLD_LEDGER_EXTRA_ENDS)]} { return 0.0 }
    foreach pattern $::env(HOLD_LEDGER_EXTRA_ENDS) {
        if {[string match $pattern $end]} { return $::env(HOLD_LEDGER_EXTRA) }
    }
    return 0.0
}

proc hold_ledger_ends {} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max [hold_ledger_window]] {
        set end [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} { dict set slacks $end $slack }
    }
    return $slacks
}

proc hold_ledger_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc hold_ledger_area {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc hold_ledger_open {stage} {
    set ::hold_ledger_masters($stage) [hold_ledger_masters]
    set ::hold_ledger_slacks($stage) [hold_ledger_ends]
}

# Load pins of an instance's output, followed through other new hold cells
proc hold_ledger_sinks {inst new_cells} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[dict exists $new_cells [$load_inst getName]]} {
                lappend sinks {*}[hold_ledger_sinks $load_inst $new_cells]
            } else {
                lappend sinks "[$load_inst getName]/[[$load getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend sinks [$bterm getName] }
    }
    return $sinks
}

proc hold_ledger_close {stage margin} {
    set dir $::env(HOLD_LEDGER_DIR)
    file mkdir $dir
    set before_masters $::hold_ledger_masters($stage)
    set before_slacks $::hold_ledger_slacks($stage)

    # NEW AND RESIZED CELLS
    set new_cells [dict create]
    set hold_area 0.0
    set resized 0
    set resize_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before_masters $name]} {
            if {[string match hold* $name]} {
                dict set new_cells $name $inst
                set hold_area [expr {$hold_area + [hold_ledger_area $master]}]
            }
        } elseif {[dict get $before_masters $name] ne $master && ![string match *__fill_* $master] && ![string match *__decap_* $master]} {
            incr resized
            set resize_area [expr {$resize_area + [hold_ledger_area $master] - [hold_ledger_area [dict get $before_masters $name]]}]
        }
    }

    # CHAINS AND THE PINS THEY PAD
    set first_cells {}
    dict for {name inst} $new_cells {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        set driven_by_new 0
        if {$input ne ""} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} { set driven_by_new 1 }
            }
        }
        if {!$driven_by_new} { lappend first_cells $inst }
    }
    set padded [dict create]
    foreach inst $first_cells {
        set chain_input [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] 0]
        foreach sink [hold_ledger_sinks $inst $new_cells] {
            set pin [expr {[string first / $sink] < 0 ? [get_ports $sink] : [get_pins $sink]}]
            set chain [expr {[get_property $pin arrival_min] - [get_property $chain_input arrival_min]}]
            if {[dict exists $padded $sink]} {
                dict set padded $sink chain [expr {max([dict get $padded $sink chain], $chain)}]
                dict set padded $sink cells [expr {[dict get $padded $sink cells] + 1}]
                continue
            }
            if {[dict exists $before_slacks $sink] || [get_property $pin is_port]} {
                set ends [list $sink]
            } else {
                set ends [lmap end [get_fanout -from $pin -endpoints_only -flat] {get_full_name $end}]
            }
            dict set padded $sink [dict create ends $ends chain $chain after [get_property $pin slack_min] cells 1]
        }
    }

    # ENDS BELOW THE MARGIN BEFORE THE CALL
    set below 0
    dict for {end slack} $before_slacks {
        if {$slack < $margin + [hold_ledger_extra $end]} { incr below }
    }

    # CLASSES OF THE PADDED PINS
    # A pin counts as padded for an end below the margin when any end that it
    # reaches was below its margin before the call.
    set table [open $dir/$stage.tsv w]
    puts $table "padded_pin\tcells\tends\tworst_end\tmargin\tbefore_call\tafter_call\tchain_delay\tbefore_hold_estimate\tclass"
    set classes [dict create below 0 met 0 met_estimate 0]
    set reached 0
    dict for {pin figures} $padded {
        set worst_end ""
        set worst_gap ""
        set before above
        set end_margin $margin
        foreach end [dict get $figures ends] {
            incr reached
            if {![dict exists $before_slacks $end]} continue
            set gap [expr {[dict get $before_slacks $end] - $margin - [hold_ledger_extra $end]}]
            if {$worst_gap eq "" || $gap < $worst_gap} {
                set worst_gap $gap
                set worst_end $end
                set before [dict get $before_slacks $end]
                set end_margin [expr {$margin + [hold_ledger_extra $end]}]
            }
        }
        set class [expr {$worst_gap ne "" && $worst_gap < 0 ? "below" : "met"}]
        dict incr classes $class
        set estimate [expr {[dict get $figures after] - [dict get $figures chain]}]
        if {$estimate >= $end_margin} { dict incr classes met_estimate }
        puts $table [join [list $pin [dict get $figures cells] [llength [dict get $figures ends]] $worst_end \
            [format %.3f $end_margin] [expr {$before eq "above" ? ">[hold_ledger_window]" : [format %.4f $before]}] \
            [format %.4f [dict get $figures after]] [format %.4f [dict get $figures chain]] [format %.4f $estimate] $class] \t]
    }
    close $table

    set summary [format "hold_ledger %s: margin %.3f, ends below it before the call %d, hold cells %d (%.1f um2), resized %d (%+.1f um2), padded pins %d reaching %d ends: for ends below the margin %d, all ends met it %d, met it by the estimate before hold repair %d" \
        $stage $margin $below [dict size $new_cells] $hold_area $resized $resize_area [dict size $padded] $reached \
        [dict get $classes below] [dict get $classes met] [dict get $classes met_estimate]]
    puts $summary
    set out [open $dir/$stage.txt w]
    puts $out $summary
    close $out
}

# The state of an open ledger, for a close in another session
proc hold_ledger_save {stage path} {
    set out [open $path w]
    puts $out [list set ::hold_ledger_masters($stage) $::hold_ledger_masters($stage)]
    puts $out [list set ::hold_ledger_slacks($stage) $::hold_ledger_slacks($stage)]
    close $out
}

# A stage that found nothing to repair
proc hold_ledger_skip {stage margin reason} {
    file mkdir $::env(HOLD_LEDGER_DIR)
    set summary [format "hold_ledger %s: margin %.3f, ends below it before the call 0, hold cells 0 (0.0 um2), resized 0 (+0.0 um2), padded pins 0 reaching 0 ends: for ends below the margin 0, all ends met it 0, met it by the estimate before hold repair 0 (%s)" \
        $stage $margin $reason]
    puts $summary
    set out [open $::env(HOLD_LEDGER_DIR)/$stage.txt w]
    puts $out $summary
    close $out
}
