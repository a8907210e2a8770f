read_db $::env(ODB)
set block [ord::get_db_block]

# One macro onto its neighbour, and one cell off its ground.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set target [[lindex $macros 1] getBBox]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr {[$target xMin] + 10000}] [$target yMin]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_1" || [$inst isDoNotTouch]} continue
    [$inst findITerm VGND] disconnect
    break
}
write_db $::env(BAD_ODB)
