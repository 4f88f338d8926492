# Session of a top stage that edits the routed database after the ECO
# (flow/top_shift_hold.tcl, flow/top_port_hold.tcl): the flow's
# procedures, the slow and fast corners, the constraints named by
# eco_sdc and the extraction in SPEF
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl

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
# placed and routed with the antenna margin. Returns the route's figures as
# a dict in the order of the stage summaries. A pin on a synchronizer's
# first-stage net is refused: the callers leave such pins out.
proc insert_delay_cells {pins masters_by_name prefix} {
    global stage_dir top
    if {[dict size [without_synchronizer_pins $pins]] != [dict size $pins]} {
        error "$prefix: a delay cell was asked for between a synchronizer's stages"
    }
    set route {eco_diodes 0 drc_markers 0 antenna_rounds 0 antenna_nets 0 antenna_nets_within_margin 0}
    if {[dict size $pins]} {
        set masters [placed_masters]
        global_route -start_incremental -allow_congestion
        set index 0
        dict for {name pin} $pins {
            insert_buffer -buffer_cell [dict get $masters_by_name $name] -load_pins [list $pin] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
            incr index
        }
        dict set route eco_diodes [diodes_for_new_cells $masters]
        legalize_changed $masters
        check_placement -verbose
        global_route -end_incremental -allow_congestion

        set ::antenna_route_rounds 3
        lassign [route_with_antenna_margin] markers antenna_rounds antenna_nets margin_nets
        if {$markers || $antenna_nets} {
            write_db $stage_dir/${top}_rejected.odb
            error "$prefix route left $markers markers and $antenna_nets antenna nets"
        }
        dict set route drc_markers $markers
        dict set route antenna_rounds $antenna_rounds
        dict set route antenna_nets $antenna_nets
        dict set route antenna_nets_within_margin $margin_nets
    }
    return $route
}

# Writes the stage, then, if cells were added, extracts it into NAME.spef
# and reads that back (extraction rewrites the wires that it reads, so the
# stage is written first). Returns the timing figures that follow.
proc write_and_extract {changed name} {
    global stage_dir top
    write_stage $top
    if {$changed} {
        extract_spef $stage_dir/$name.spef
        read_corner_spef $stage_dir/$name.spef
    }
    return [report_corner_timing $stage_dir/timing.rpt]
}

# The route's figures and the misses left, the last lines of a summary
proc write_route_figures {channel route after_figures} {
    dict for {key value} $route {
        puts $channel "$key $value"
    }
    puts $channel "misses [timing_misses $after_figures]"
}
