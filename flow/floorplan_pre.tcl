set block [ord::get_db_block]

# SRAM PIN DRIVERS
# Repair would resize the x16 inverters on the slew-limited SRAM pins, or
# share one between banks, so they and their nets are kept as written.
set kept 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM_MACRO)} continue
    foreach pin [$macro getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[\d+\]$} [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__inv_16"} {
                utl::error FLW 905 "[$macro getName]/[[$pin getMTerm] getName] is driven by [[$driver getMaster] getName]."
            }
            $driver setDoNotTouch 1
            $net setDoNotTouch 1
            incr kept
        }
    }
}
utl::info FLW 906 "$kept SRAM pin drivers kept as written."

# REVISION TIE CELLS
# Tie repair would replace each tie cell at its load and could share one
# between bits, so the 16 cells of the revision field are kept as written.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {^u_apb_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie$} [$inst getName] -> bit]} {
        lappend revision_ties $bit
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
set expected {}
for {set bit 0} {$bit < 16} {incr bit} { lappend expected $bit }
if {[lsort -integer $revision_ties] ne $expected} {
    utl::error FLW 907 "Revision tie cells found for bits [lsort -integer $revision_ties], expected 0 to 15."
}
utl::info FLW 908 "16 revision tie cells kept as written."

# SRAM CLOCK OVERRIDE TIE
# Its low output reaches every SRAM clock gate, and a metal-only release
# moves it to the high output, so tie repair must not copy it to its loads.
set override [$block findInst u_sram_clock_tie.u_tie]
if {$override eq "NULL"} {
    utl::error FLW 909 "The SRAM clock override tie u_sram_clock_tie.u_tie is missing."
}
$override setDoNotTouch 1
foreach iterm [$override getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
    }
}
utl::info FLW 910 "SRAM clock override tie kept as written."
