set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Each flop with a scan twin is replaced by it under its own name, with the
# scan enable on SCE. The scan data pins are wired when the chains are
# stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 902 "No net scan_en to enable the scan flops."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df(xtp|rtp|stp)_\d)$} $master_name -> plain]} continue
    set name [$inst getName]
    if {[regexp $::env(SCAN_EXCLUDE) $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$plain]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "No scan twin for $master_name."
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 904 "Scan swap: $swapped flops swapped, $kept synchronizer flops kept plain."
