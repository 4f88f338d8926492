# Top setup and hold repair with the slow and fast corners loaded. It runs
# once a mode: function mode, then shift mode, where scan_en is free and
# the scan paths between the domains' flops are timed on clk.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl

source $::env(FLOW_DIR)/top_corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
estimate_parasitics -placement

proc report_corners {path} {
    sta::redirect_file_begin $path
    foreach corner {slow fast} {
        puts "corner $corner"
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 3
    }
    sta::redirect_file_end
}

proc slacks {} {
    set found {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            lappend found [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        }
    }
    return $found
}

report_corners $stage_dir/hold_${mode}_before.rpt
set before [slacks]

# Setup first: in shift mode scan_en has 40% of the period outside, and
# the TAP's falling-edge jtag_tdo flop gives it half a period in all.
keeping_synchronizer_pairs {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners $stage_dir/hold_${mode}.rpt
set after [slacks]
set summary [open $stage_dir/hold_${mode}.rpt.summary w]
puts $summary "mode $mode"
foreach label {before after} values [list $before $after] {
    lassign $values slow_setup slow_hold fast_setup fast_hold
    puts $summary [format "%-6s setup slow %.3f fast %.3f  hold slow %.3f fast %.3f" $label \
        $slow_setup $fast_setup $slow_hold $fast_hold]
}
close $summary
puts [exec cat $stage_dir/hold_${mode}.rpt.summary]

write_db $::env(OUTPUT)
