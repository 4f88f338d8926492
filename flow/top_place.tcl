# Top placement: port buffers, global placement, scan chains, repair,
# legal placement and global route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl
read_libs
read_liberty $::env(PARTITION_VIEWS)/${partition}_slow.lib
read_db $::env(INPUT)
source $platform/setRC.tcl

# The function-mode constraints drive the repairs. Every object that they
# name must exist.
read_constraints $::env(SDC_FILE)

# macros fixed, inside the die, on the grid and apart
set die [[block] getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_insts]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every switching port gets its own buffer. buffer_ports skips inputs under
# case analysis, so the test ports are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {test_mode scan_en} {
    set net [[[block] findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name port_buffer_$name -net_name port_net_$name
}

# global placement
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The top's own chains are stitched by location on scan_in[3:0] and
# scan_out[3:0]. Their outputs were tied low in the RTL, so the tie cells
# left without a load are removed.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern $scan_enable_port \
    -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
set synchronizer_moves [synchronizer_stages_together]
puts "synchronizer second stages moved next to their first: [llength $synchronizer_moves] $synchronizer_moves"
scan_lockup_latches $scan_chains
foreach inst [[block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}

# One tie cell per load, beside it. Flops without a reset have their
# RESET_B tied high, and a single tie cell for all of them (over 3,000
# pins) broke every slew limit; repair_design leaves constant nets alone.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Every endpoint must be constrained, the scan flops' test pins too, so
# this waits for the chains.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
    puts $setup_problems
    error "check_setup found unconstrained or unclocked paths"
}

# electrical repair, timing repair and legal placement. The test ports are
# held by case analysis, which repair_design skips, so their nets are
# repaired with it lifted.
estimate_parasitics -placement
set held [get_ports {test_mode scan_en}]
unset_case_analysis $held
keeping_synchronizer_pairs {repair_design}
set_case_analysis 0 $held
detailed_placement
estimate_parasitics -placement
keeping_synchronizer_pairs {
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
}
detailed_placement

check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
proc report_timing_to {path} {
    sta::redirect_file_begin $path
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3
    report_wns -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}
report_timing_to $stage_dir/timing.rpt
set placed_wns [sta::worst_slack -max]
set placed_tns [sta::total_negative_slack -max]
set placed_hold [sta::worst_slack -min]

# Density of the spine's halves, the channels and the margins. A region's
# capacity is the area of its rows.
proc region_density {x0 y0 x1 y1} {
    set capacity 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set width [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
        set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
        if {$width > 0 && $height > 0} {
            set capacity [expr {$capacity + $width * $height}]
        }
    }
    set used 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {[um $x] + [um [$master getWidth]] / 2}]
        set y [expr {[um $y] + [um [$master getHeight]] / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return [list $capacity $used]
}

set partition_boxes {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        lappend partition_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set west_x1 0.0
set east_x0 $die_x1
set spine_y0 0.0
set spine_y1 $die_y1
set margin_x0 $die_x1
set margin_x1 0.0
foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    set margin_x0 [expr {min($margin_x0, $x0)}]
    set margin_x1 [expr {max($margin_x1, $x1)}]
    if {$x1 < $die_x1 / 2} {
        set west_x1 [expr {max($west_x1, $x1)}]
    } else {
        set east_x0 [expr {min($east_x0, $x0)}]
    }
    if {$y1 < $die_y1 / 2} {
        set spine_y0 [expr {max($spine_y0, $y1)}]
    } else {
        set spine_y1 [expr {min($spine_y1, $y0)}]
    }
}
set centre [expr {($west_x1 + $east_x0) / 2}]
set regions [list \
    [list "spine west" $margin_x0 $spine_y0 $centre $spine_y1] \
    [list "spine east" $centre $spine_y0 $margin_x1 $spine_y1] \
    [list "channel south" $west_x1 0.0 $east_x0 $spine_y0] \
    [list "channel north" $west_x1 $spine_y1 $east_x0 $die_y1] \
    [list "margin west" 0.0 0.0 $margin_x0 $die_y1] \
    [list "margin east" $margin_x1 0.0 $die_x1 $die_y1]]
set density_report [open $stage_dir/density.rpt w]
puts $density_report [format "%-14s %-32s %12s %12s %8s" region "box (um)" "rows (um2)" "cells (um2)" density]
set all_capacity 0.0
set all_used 0.0
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    lassign [region_density $x0 $y0 $x1 $y1] capacity used
    set all_capacity [expr {$all_capacity + $capacity}]
    set all_used [expr {$all_used + $used}]
    puts $density_report [format "%-14s %-32s %12.0f %12.0f %7.1f%%" $name \
        [format "%.0f,%.0f %.0f,%.0f" $x0 $y0 $x1 $y1] $capacity $used \
        [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]]
}
puts $density_report [format "%-14s %-32s %12.0f %12.0f %7.1f%%" all "" $all_capacity $all_used \
    [expr {100.0 * $all_used / $all_capacity}]]
close $density_report

# Global route for the congestion map
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeStringBegin
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set congestion [open $stage_dir/congestion_summary.rpt w]
set keep 0
foreach line [split $route_log "\n"] {
    if {[string match "*Final congestion report*" $line]} {
        set keep 1
    }
    if {$keep} {
        puts $congestion $line
    }
    if {$keep && [string match "*Total*" $line]} {
        set keep 0
    }
}
close $congestion
set overflow 0
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

estimate_parasitics -global_routing
report_timing_to $stage_dir/timing_groute.rpt
set routed_wns [sta::worst_slack -max]

# summary
set cell_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
set summary [open $stage_dir/summary.rpt w]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $all_used / $all_capacity}]]
puts $summary [format "wns_ns %.3f" $placed_wns]
puts $summary [format "tns_ns %.3f" $placed_tns]
puts $summary [format "hold_ns %.3f" $placed_hold]
puts $summary [format "wns_groute_ns %.3f" $routed_wns]
puts $summary "overflow $overflow"
close $summary
puts [exec cat $stage_dir/summary.rpt $stage_dir/density.rpt]

write_def $stage_dir/$top.def
write_stage $top
