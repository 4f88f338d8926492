# Session of a top stage that edits the routed database after the ECO
# (flow/top_shift_hold.tcl, flow/top_port_hold.tcl): the flow's
# procedures, the slow and fast corners, the constraints named by
# eco_sdc and the extraction in SPEF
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
read_constraints $eco_sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}
read_corner_spef $::env(SPEF)

# Delay cells ahead of the given pins ({name pin} dict, master per name),
# placed, routed with the antenna margin and written as the stage. Returns
# {diodes markers antenna_rounds antenna_nets margin_nets}.
proc insert_delay_cells {pins masters_by_name prefix} {
    global stage_dir top
    set markers 0
    set antenna_rounds 0
    set antenna_nets 0
    set margin_nets 0
    set diodes 0
    if {[dict size $pins]} {
        set masters [placed_masters]
        global_route -start_incremental -allow_congestion
        set index 0
        dict for {name pin} $pins {
            insert_buffer -buffer_cell [dict get $masters_by_name $name] -load_pins [list $pin] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
            incr index
        }
        set diodes [diodes_for_new_cells $masters]
        legalize_changed $masters
        check_placement -verbose
        global_route -end_incremental -allow_congestion

        set ::antenna_route_rounds 3
        lassign [route_with_antenna_margin] markers antenna_rounds antenna_nets margin_nets
        if {$markers || $antenna_nets} {
            write_db $stage_dir/${top}_rejected.odb
            error "$prefix route left $markers markers and $antenna_nets antenna nets"
        }
    }
    return [list $diodes $markers $antenna_rounds $antenna_nets $margin_nets]
}
