source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc measure {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_0_eco.spef
    read_spef $::env(RESULTS_DIR)/6_0_eco.spef
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner [worst_slack -min -corner $corner]
    }
    set text [sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
    dict set figures limits [regexp -all {\(VIOLATED\)} $report]
    dict set figures antennas [check_antennas]
    puts "eco: $label [join [dict map {key value} $figures {format %.3f $value}] { }]"
    return $figures
}

# FAILURES ON THE ROUTED DATABASE
# A layout may hold the routed database to a tighter slew limit than the
# constraints' (ECO_MAX_TRANSITION), where sign-off's extraction reads more.
if {$::env(ECO_MAX_TRANSITION) ne ""} {
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}
# PORT BUFFERS
# A port named in PORT_BUFFER_PORTS (layout file) whose net no longer ends
# on a single buffer gets a buffer of its own beside its pin. The
# timing-driven placement's repair took drain_ready's port buffer out in the
# derivative and left an or2_4 on the port (flow-50b7), which sign-off's port
# check fails. A buffer put back after global placement moved every later
# stage (flow-50b9), so it goes in here, on the routed database.
proc missing_port_buffers {} {
    set missing {}
    foreach port $::env(PORT_BUFFER_PORTS) {
        set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
        if {[llength $loads] == 1} {
            set lib_cell [lindex [get_lib_cells -quiet */[[[[lindex $loads 0] getInst] getMaster] getName]] 0]
            if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} continue
        }
        lappend missing $port
    }
    return $missing
}

proc add_port_buffer {port} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] port_buffer_$port]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${port}_buffered]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffered
        $inst setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setDoNotTouch 1
    puts "eco: port $port gets a buffer of its own ([llength $loads] loads)"
}

set before [measure before]
set clean [expr {[dict get $before limits] == 0 && [dict get $before antennas] == 0 && ![llength [missing_port_buffers]]}]
foreach corner {slow fast} {
    if {[dict get $before setup_$corner] < 0 || [dict get $before hold_$corner] < 0} { set clean 0 }
}
# Below ECO_HOLD_MARGIN at the fast corner the round runs, and repairs hold
# to that margin on the extracted wires.
if {[dict get $before hold_fast] < $::env(ECO_HOLD_MARGIN)} { set clean 0 }
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)

if {$clean} {
    puts "eco: nothing to repair"
    source [file dirname $::env(FLOW_DIR)]/scripts/hold_ledger.tcl
    hold_ledger_skip eco $::env(ECO_HOLD_MARGIN) "no round, nothing to repair"
} else {
    # ROUND
    # Fillers come out so that repair has room; every cell's master and place
    # is noted, so that only nets at new, resized or moved cells are rerouted.
    remove_fillers
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    set missing [missing_port_buffers]
    foreach port $missing { add_port_buffer $port }
    if {[llength $missing]} { global_connect }
    repair_design_helper
    repair_timing_helper -setup
    source [file dirname $::env(FLOW_DIR)]/scripts/hold_ledger.tcl
    hold_ledger_open eco
    repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
    hold_ledger_close eco $::env(ECO_HOLD_MARGIN)
    detailed_placement
    check_placement -verbose

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    if {[check_antennas]} {
        repair_antennas -ratio_margin 30
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    measure after
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
