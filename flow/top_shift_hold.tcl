# Top shift-mode hold on the ECO's extracted wires: each data pin that still
# misses hold in shift mode at either corner gets a delay cell ahead of it,
# and what changed is routed and extracted again.
#
# The ECO's shift rounds repair hold on their own estimate of the changed
# routes. On henan_rx-eco-13 that estimate counted the path from
# apb_pwdata[7] into u_apb_regs as fixed in two rounds while extraction
# left it at -0.115 ns, and a third round that moved no cell reported the
# estimate as its result.
set eco_sdc $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/top_eco_session.tcl
set before_figures [report_corner_timing $stage_dir/timing_before.rpt]

set late_pins {}
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -corner $corner \
                          -group_path_count 100 -endpoint_path_count 1] {
        dict set late_pins [get_full_name [$path_end pin]] [$path_end pin]
    }
}

# No delay cell between a synchronizer's stages; a miss there stays, and
# the summary lists it
set all_late_pins $late_pins
set late_pins [without_synchronizer_pins $late_pins]
set delay_masters [dict map {name pin} $late_pins {string cat sg13g2_dlygate4sd1_1}]
set route [insert_delay_cells $late_pins $delay_masters shift_hold_delay]
set after_figures [write_and_extract [dict size $late_pins] shift_hold]

set summary [open $stage_dir/summary.rpt w]
write_corner_figures $summary "shift, extracted, before" $before_figures
write_corner_figures $summary "shift, extracted, after" $after_figures
puts $summary "hold_delay_cells [dict size $late_pins]"
dict for {name pin} $late_pins {
    puts $summary "  $name"
}
puts $summary "synchronizer_pins_left [expr {[dict size $all_late_pins] - [dict size $late_pins]}]"
write_route_figures $summary $route $after_figures
close $summary
puts [exec cat $stage_dir/summary.rpt]
