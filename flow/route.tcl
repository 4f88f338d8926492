# Detailed route, with antenna repair until the router's wires pass
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
load_corners_input
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}

lassign [route_in_detail] markers antenna_rounds antenna_nets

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
extract_spef $stage_dir/$top.spef
read_corner_spef $stage_dir/$top.spef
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
