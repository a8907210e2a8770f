# One session for each view: with several corners loaded, a timing model
# takes the slow corner's delays into the fast one.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    exit
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {$::env(VIEW) eq "lib"} {
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(OUT)
} elseif {$::env(VIEW) eq "sdc"} {
    write_sdc -no_timestamp $::env(OUT)
}
