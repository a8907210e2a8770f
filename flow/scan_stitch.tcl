set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# The clock net is followed back through buffers, inverters and clock gates
# to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {__sdlclkp_|__dlclkp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set flops [dict create acq_clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$clock', not acq_clk or pclk."
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [$box xMin] [$box yMin]]
}

# ORDER BY LOCATION
# Flops are walked in east-west bands of 40 um, alternating direction, so
# that each link of a chain joins near neighbours.
proc serpentine {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set band [expr {40 * $dbu}]
set acq_order [serpentine [dict get $flops acq_clk] $band]
set apb_order [serpentine [dict get $flops pclk] $band]
set length [expr {([llength $acq_order] + 2) / 3}]
set chains [list \
    [lrange $acq_order 0 [expr {$length - 1}]] \
    [lrange $acq_order $length [expr {2 * $length - 1}]] \
    [lrange $acq_order [expr {2 * $length}] end] \
    $apb_order]

# STITCH
proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set ties {}
for {set chain 0} {$chain < 4} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
        utl::error FLW 931 "Scan chain $chain is empty."
    }
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
        utl::error FLW 932 "No net scan_in\[$chain\]."
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The scan output was tied low in the RTL. Its tie is cut off, and a new
    # buffer beside the last flop drives the port.
    set out_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lappend ties [$iterm getInst]
        $iterm disconnect
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 934 "Scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [$last getName]."
}

# Ties, or buffers behind them, that fed only the scan outputs go.
foreach inst [lsort -unique $ties] {
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr used }
    }
    if {$used == 0} {
        odb::dbInst_destroy $inst
    }
}

foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        utl::error FLW 935 "Scan flop [$inst getName] is in no chain."
    }
}

# New cells join the supply nets.
global_connect
