# One session for each view: with several corners loaded, a timing model
# takes the slow corner's delays into the fast one.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(DEF)]} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    read_db $::env(ODB)
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    exit
}

# PARASITICS
# The rules files hold no via models and the kit copy's technology LEF gives
# no cut resistance, so the nominal technology LEF's cut resistances are set
# at every corner.
if {$::env(VIEW) eq "spef"} {
    set tech [ord::get_db_tech]
    set lef [open $::env(VIA_LEF)]
    set layer ""
    set cuts 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            set cut [$tech findLayer $layer]
            if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                $cut setResistance $ohms
                puts "write_views: $layer $ohms ohm"
                incr cuts
            }
        }
    }
    close $lef
    if {!$cuts} {
        error "write_views: no cut resistance in $::env(VIA_LEF)"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(OUT)
    exit
}

# TIMING VIEWS
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {$::env(VIEW) eq "lib"} {
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(OUT)
} elseif {$::env(VIEW) eq "sdc"} {
    write_sdc -no_timestamp $::env(OUT)
}
