# Global route: repairs on the routed parasitics, antenna diodes, and the
# conditions for detailed routing
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/port_diodes.tcl
load_corners_input
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set crossing_buffers [buffer_crossings sg13g2_buf_4 [lindex $cts_buffers end]]
detailed_placement

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_overflow {log} {
    set overflow -1
    regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
    return $overflow
}

utl::teeStringBegin
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
set first_overflow [route_overflow [utl::teeStringEnd]]
estimate_parasitics -global_routing
set routed_figures [report_corner_timing $stage_dir/timing_routed.rpt]

# Repairs on the routed parasitics. The router follows the changed nets
# and routes them again once the cells are legal.
repair_stage_timing
global_route -start_incremental -allow_congestion
detailed_placement
incr crossing_buffers [buffer_crossings sg13g2_buf_4 [lindex $cts_buffers end]]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose

# Antennas on the guides. Each diode is legalized and its net routed again.
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# The nets routed again come out longer than their estimate during the
# repairs, so setup is repaired once more on the final guides.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
global_route -start_incremental -allow_congestion
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $stage_dir/congestion_final.rpt -verbose
set overflow [route_overflow [utl::teeStringEnd]]
check_placement -verbose
estimate_parasitics -global_routing
set repaired_figures [report_corner_timing $stage_dir/timing.rpt]

# summary
set diodes 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_cell} {
        incr diodes
    }
}
set worst [sta::worst_slack -max]
set summary [open $stage_dir/summary.rpt w]
puts $summary "crossing_buffers $crossing_buffers"
puts $summary "overflow_first $first_overflow"
write_corner_figures $summary "routed, before repair" $routed_figures
write_corner_figures $summary "after repair" $repaired_figures
puts $summary "overflow $overflow"
puts $summary "antenna_diodes $diodes"
lassign [report_port_diodes $stage_dir/port_diodes.rpt [list $clock_port]] count median largest missing
puts $summary [format "port_diodes %d median %.1f um largest %.1f um from the first gate or pin, %d ports without" \
    $count $median $largest $missing]
close $summary
puts [exec cat $stage_dir/summary.rpt]

# Detailed routing starts only from a global route without overflow and
# with setup nearly met: a rejected database is kept for inspection.
if {$overflow != 0 || $worst < -$route_slack_floor} {
    write_db $stage_dir/${top}_rejected.odb
    error [format "global route rejected: overflow %d, setup %.3f ns (floor -%.3f)" \
        $overflow $worst $route_slack_floor]
}
write_stage $top
