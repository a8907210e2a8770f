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
write_db $::env(BAD_ODB)
