read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(VERILOG)]} {
    write_verilog $::env(VERILOG)
}
