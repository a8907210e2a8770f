read_db $::env(ODB)
set block [ord::get_db_block]

# One cluster short of its NAND2, and one spare input on a logic net. The
# spares keep dont_touch, so it is taken off first.
set nand [$block findInst spare_c01_nand2_0]
$nand setDoNotTouch 0
[$block findNet spare_c01_tie_lo] setDoNotTouch 0
odb::dbInst_destroy $nand

set inverter [$block findInst spare_c02_inv_0]
$inverter setDoNotTouch 0
set input [$inverter findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
foreach inst [$block getInsts] {
    if {![string match {u_apb_regs.prdata*} [$inst getName]]} continue
    $input connect [[$inst findITerm D] getNet]
    break
}

# Bank 0's first capture register in the north channel over its dout1 pin,
# where the outer channels hold no cluster.
set macro [$block findInst {g_bank\[0\].u_bank_port.u_sram.u_macro}]
lassign [[$macro findITerm {dout1[0]}] getAvgXY] found pin_x pin_y
foreach inst [$block getInsts] {
    if {[string first {g_bank[0].u_bank_port.read_data[0]} [string map {\\ {}} [$inst getName]]] != 0} continue
    $inst setLocation $pin_x [expr {[[$macro getBBox] yMax] + 5 * [$block getDbUnitsPerMicron]}]
    break
}

# One logic register renamed into the spares, which the logic group leaves out.
foreach inst [$block getInsts] {
    if {![string match {u_bin_fifo.g_entry*} [$inst getName]] || ![string match *dfxtp* [[$inst getMaster] getName]]} continue
    $inst rename spare_renamed
    break
}
write_db $::env(BAD_ODB)
