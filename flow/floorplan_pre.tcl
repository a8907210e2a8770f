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
