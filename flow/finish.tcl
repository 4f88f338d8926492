# Finishing: fill cells, the final database, DEF and netlist, extracted
# parasitics and the final timing at both corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
load_corners_input
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/func.sdc

# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage $top
write_def $stage_dir/$top.def
write_verilog -remove_cells $fill_cells $stage_dir/$top.v
write_sdc -no_timestamp $stage_dir/$top.sdc

extract_spef $stage_dir/$top.spef
read_corner_spef $stage_dir/$top.spef

# Function-mode timing with scan_en held, as sign-off reads it, then with
# it free for the shift paths' hold.
set held_figures [report_corner_timing $stage_dir/timing.rpt]
unset_case_analysis [get_ports scan_en]
set free_figures [report_corner_timing $stage_dir/timing_scan_free.rpt]
sta::redirect_file_begin $stage_dir/clock.rpt
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end

# summary
set cell_area 0.0
set fill_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $fill_cells} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set macro_area 0.0
foreach inst [macro_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $stage_dir/summary.rpt w]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "fill_area_um2 %.0f" $fill_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
write_corner_figures $summary "extracted, scan_en held" $held_figures
write_corner_figures $summary "extracted, scan_en free" $free_figures
close $summary
puts [exec cat $stage_dir/summary.rpt]
