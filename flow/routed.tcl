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

# Extraction with the kit's rules and the via resistances that sign-off's
# extraction sets (each cut 22 ohm on Cont, 20 on Via1 to Via4, 4 on
# TopVia1, 2.2 on TopVia2). It rewrites the wires that it reads, so a
# database to keep is written first.
set extraction_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc extract_spef {path} {
    dict for {layer ohms} $::extraction_cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $path
}

# The extraction annotates one corner only. Each corner reads a copy whose
# capacitance unit carries the corner's scale, as sign-off's extraction
# does: 1.12 at the slow corner, 1 at the typical one and 0.88 at the fast
# one. Returns the copy's path.
set extraction_cap_scale {slow 1.12 typ 1 fast 0.88}
proc scaled_spef {path corner} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$path: no '*C_UNIT 1 PF' line to scale"
    }
    set scale [dict get $::extraction_cap_scale $corner]
    set scaled [file rootname $path]_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
    return $scaled
}

proc read_corner_spef {path} {
    foreach corner {slow fast} {
        read_spef -corner $corner [scaled_spef $path $corner]
    }
}
