# Detailed route, with antenna repair until the router's wires pass
source $::env(FLOW_DIR)/load.tcl
load_corners_input
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}

set route_options [list -verbose 1]
detailed_route -output_drc $stage_dir/drc.rpt {*}$route_options

# Each round of diodes reroutes their nets and the router's first passes.
set antenna_rounds 0
while {[check_antennas -report_file $stage_dir/antenna_$antenna_rounds.rpt] &&
       $antenna_rounds < $antenna_route_rounds} {
    incr antenna_rounds
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -output_drc $stage_dir/drc.rpt {*}$route_options
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

# markers of the last pass
set markers 0
if {[file exists $stage_dir/drc.rpt]} {
    set handle [open $stage_dir/drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $handle
}

set diodes 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_cell} {
        incr diodes
    }
}

# The database is written before extraction, which drops the router's
# patches. One left with markers is kept for inspection only.
if {$markers || $antenna_nets} {
    write_db $stage_dir/${top}_rejected.odb
} else {
    write_stage $top
}

# timing on the wires extracted with the kit's nominal rules, at both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage_dir/$top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$top.spef
}
set figures [report_corner_timing $stage_dir/timing.rpt]

set summary [open $stage_dir/summary.rpt w]
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_diodes $diodes"
write_corner_figures $summary "extracted" $figures
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "detailed route left $markers DRC markers and $antenna_nets antenna nets"
}
