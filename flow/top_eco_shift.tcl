# Top ECO in shift mode, after each function-mode round (flow/top_eco.tcl)
# on that round's routed and extracted database
#
# The function-mode round repairs hold with scan_en free, but there the
# APB and TAP registers run on apb_pclk and jtag_tck, so the scan paths
# into them, which in shift mode run on clk, are not timed. Sizing the
# scan enable's buffers made those paths faster: on the trial round
# henan_rx-eco-5t shift hold at the fast corner fell to -0.15 ns on the
# SCE pins of u_apb_regs. This round repairs setup and hold on the shift
# constraints, moves only new and resized cells, and routes what changed.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl

# This round's hold buffers split APB port nets, and the global route of
# their new wires is over capacity at the southern channel's mouth, which
# detailed routing then clears. Antenna repair reroutes with that same
# allowance, since without it the guides are marked congested and the
# detailed router refuses them (DRT-0352, first shift round of
# henan_rx-eco-10).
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
set before_figures [report_corner_timing $stage_dir/shift_timing_before.rpt]

set masters [placed_masters]
global_route -start_incremental -allow_congestion
# On the trial round the extracted hold came out 0.031 ns below the
# repair's own figure (+0.021 to -0.010 ns on apb_paddr[5], fast corner),
# so hold is repaired with 0.05 ns to spare; each fix is a buffer or two.
set eco_setup_margin 0.02
set eco_hold_margin 0.05
keeping_synchronizer_pairs {
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
set eco_diodes [diodes_for_new_cells $masters]
set moved [legalize_changed $masters]
check_placement -verbose
global_route -end_incremental -allow_congestion

set markers 0
set antenna_rounds 0
set antenna_nets 0
set margin_nets 0
if {$moved} {
    set antenna_route_rounds 3
    lassign [route_with_antenna_margin] markers antenna_rounds antenna_nets margin_nets
    if {$markers || $antenna_nets} {
        write_db $stage_dir/${top}_shift_rejected.odb
    } else {
        write_stage $top
    }
    extract_spef $stage_dir/eco_shift.spef
    read_corner_spef $stage_dir/eco_shift.spef
}
set after_figures [report_corner_timing $stage_dir/shift_timing.rpt]

# Slew and capacitance misses count as in the function-mode round. Fanout
# is left to that round: with scan_en free the timer sums the scan enable
# pins' fanout loads (17 on fanout9138 of the tree, henan_rx-eco-5t), where
# sign-off counted 8 pins on the same buffer of henan_rx-final-7 and passed.
sta::redirect_file_begin $stage_dir/shift_electrical.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set electrical [regexp -all {\(VIOLATED\)} [exec cat $stage_dir/shift_electrical.rpt]]
set misses [expr {[timing_misses $after_figures] + $electrical}]

set summary [open $stage_dir/summary_shift.rpt w]
write_corner_figures $summary "shift, extracted, before" $before_figures
write_corner_figures $summary "shift, extracted, after" $after_figures
puts $summary "electrical_misses $electrical"
puts $summary "eco_diodes $eco_diodes"
puts $summary "new_or_resized_cells $moved"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_nets_within_margin $margin_nets"
puts $summary "misses $misses"
close $summary
puts [exec cat $stage_dir/summary_shift.rpt]

if {$markers || $antenna_nets} {
    error "shift ECO route left $markers markers and $antenna_nets antenna nets"
}
