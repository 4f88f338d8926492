# Top shift-mode hold on the ECO's extracted wires: each data pin that still
# misses hold in shift mode at either corner gets a delay cell ahead of it,
# and what changed is routed and extracted again.
#
# The ECO's shift rounds repair hold on their own estimate of the changed
# routes. On henan_rx-eco-13 that estimate counted the path from
# apb_pwdata[7] into u_apb_regs as fixed in two rounds while extraction
# left it at -0.115 ns, and a third round that moved no cell reported the
# estimate as its result.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/tree_steps.tcl

# New wires at the APB ports meet the southern channel's mouth, as in the
# ECO's shift rounds (flow/top_eco_shift.tcl)
rename repair_antennas repair_antennas_within_capacity
proc repair_antennas {args} {
    repair_antennas_within_capacity {*}$args -allow_congestion
}

source $::env(FLOW_DIR)/top_corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}
read_corner_spef $::env(SPEF)
set before_figures [report_corner_timing $stage_dir/timing_before.rpt]

set late_pins {}
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -corner $corner \
                          -group_path_count 100 -endpoint_path_count 1] {
        dict set late_pins [get_full_name [$path_end pin]] [$path_end pin]
    }
}

set markers 0
set antenna_rounds 0
set antenna_nets 0
set margin_nets 0
set eco_diodes 0
if {[dict size $late_pins]} {
    set masters [placed_masters]
    global_route -start_incremental -allow_congestion
    set index 0
    dict for {name pin} $late_pins {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
            -buffer_name shift_hold_delay_$index -net_name shift_hold_delay_net_$index
        incr index
    }
    set eco_diodes [diodes_for_new_cells $masters]
    legalize_changed $masters
    check_placement -verbose
    global_route -end_incremental -allow_congestion

    set antenna_route_rounds 3
    lassign [route_with_antenna_margin] markers antenna_rounds antenna_nets margin_nets
    if {$markers || $antenna_nets} {
        write_db $stage_dir/${top}_rejected.odb
        error "shift hold route left $markers markers and $antenna_nets antenna nets"
    }
}

# Extraction rewrites the wires that it reads, so the stage is written first
write_stage $top
if {[dict size $late_pins]} {
    extract_spef $stage_dir/shift_hold.spef
    read_corner_spef $stage_dir/shift_hold.spef
}
set after_figures [report_corner_timing $stage_dir/timing.rpt]

set summary [open $stage_dir/summary.rpt w]
write_corner_figures $summary "shift, extracted, before" $before_figures
write_corner_figures $summary "shift, extracted, after" $after_figures
puts $summary "hold_delay_cells [dict size $late_pins]"
dict for {name pin} $late_pins {
    puts $summary "  $name"
}
puts $summary "eco_diodes $eco_diodes"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_nets_within_margin $margin_nets"
puts $summary "misses [timing_misses $after_figures]"
close $summary
puts [exec cat $stage_dir/summary.rpt]
