# Shared steps of the stages that work on routed wires

# Detailed route, then antenna repair until the router's wires pass. Each
# round of diodes reroutes their nets and the router's first passes.
# Returns the markers of the last pass, the rounds and the antenna nets.
proc route_in_detail {} {
    global stage_dir antenna_cell antenna_margin antenna_route_rounds
    set route_options [list -verbose 1]
    detailed_route -output_drc $stage_dir/drc.rpt {*}$route_options
    set rounds 0
    while {[check_antennas -report_file $stage_dir/antenna_$rounds.rpt] &&
           $rounds < $antenna_route_rounds} {
        incr rounds
        repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
        check_placement -verbose
        detailed_route -output_drc $stage_dir/drc.rpt {*}$route_options
    }
    set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
    return [list [drc_markers $stage_dir/drc.rpt] $rounds $antenna_nets]
}

proc drc_markers {path} {
    set markers 0
    if {[file exists $path]} {
        set handle [open $path]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $handle
    }
    return $markers
}

# Extraction with the kit's nominal rules. It rewrites the wires that it
# reads, so a database to keep is written first.
proc extract_spef {path} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $path
}

# The extraction annotates one corner only, so both read the SPEF.
proc read_corner_spef {path} {
    foreach corner {slow fast} {
        read_spef -corner $corner $path
    }
}
