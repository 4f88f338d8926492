# Placement: global placement, scan chains, repair, legal placement, global route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/port_diodes.tcl
load_stage_input

# The function-mode constraints drive the repairs. Every object that they
# name must exist.
read_constraints $::env(SDC_DIR)/func.sdc

# macros must be legal before anything else is placed
proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_insts]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro [$inst getName] is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro [$inst getName] is not fixed"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}
check_macros

# Cells that repairs may not use: clock gates and the supply hold cell
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every switching port gets its own buffer. buffer_ports skips inputs under
# case analysis, so the test ports are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {test_mode scan_en} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
        -buffer_name port_buffer_$name -net_name port_net_$name
}

# global placement
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set placement_options [list -timing_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding]
if {$routability_driven} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Scan chains are stitched by location, reusing the RTL's scan ports. The
# chain outputs were tied low in the RTL, so the tie cells left without a
# load are removed.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern $scan_enable_port \
    -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# No chain may end on a reset synchronizer's first stage, whose output
# would then leave through scan_out straight from the asynchronous stage.
# Stitching goes by location, and with the synchronizer beside the clock
# pin chain 0 ended on it: such a flop changes places with the one before
# it in its chain.
proc driving_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    set driver [driving_iterm $out_net]
    if {$driver eq ""} {
        continue
    }
    set last [$driver getInst]
    set on_sync 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$last getName]]} {
            set on_sync 1
        }
    }
    if {!$on_sync} {
        continue
    }
    set last_scd [$last findITerm SCD]
    set before_net [$last_scd getNet]
    set before_driver [driving_iterm $before_net]
    if {$before_driver eq ""} {
        error "scan chain $chain ends on [$last getName], and a port feeds it"
    }
    set before [$before_driver getInst]
    set before_scd [$before findITerm SCD]
    set earlier_net [$before_scd getNet]
    $last_scd disconnect
    $last_scd connect $earlier_net
    $before_scd disconnect
    $before_scd connect $out_net
    $port disconnect
    $port connect $before_net
    puts "scan chain $chain: [$last getName] moved ahead of [$before getName]"
}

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

# Synthesis leaves one tie cell of each kind, and the tie-high net reaches
# every flop without a reset (over 3,000 pins), across the strips. Each
# tie net is rebuilt as tie cells that drive at most the Liberty fanout
# limit within one square, each placed at the centre of its loads. The
# tie-low net also kept the name of scan_out[0] after stitching, so
# write_verilog drove that port twice: the new nets have names of their
# own.
proc load_location {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        error "tie net [$net getName] drives a port"
    }
    set kind [expr {[$master getName] eq "sg13g2_tiehi" ? "high" : "low"}]
    set squares {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        lassign [load_location $iterm] x y
        dict lappend squares [list [expr {$x / [dbu $tie_square]}] [expr {$y / [dbu $tie_square]}]] \
            [list $iterm $x $y]
    }
    set groups {}
    dict for {square loads} $squares {
        set loads [lsort -integer -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
            lappend groups [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
        }
    }
    foreach group $groups {
        set tie [odb::dbInst_create [block] $master tie_${kind}_$tie_count]
        set tie_net [odb::dbNet_create [block] tie_${kind}_net_$tie_count]
        incr tie_count
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $tie_net
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect

# The chains' ports were unconnected when the ports were buffered.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net "scan_in\[$chain\]" \
        -buffer_name port_buffer_scan_in_$chain -net_name port_net_scan_in_$chain
    set port [get_ports "scan_out\[$chain\]"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $port \
        -buffer_name port_buffer_scan_out_$chain -net_name port_net_scan_out_$chain
}

# Nets between the columns go round through the band. Clock nets are left
# to the tree stage, which builds its branches in one column or the other.
set crossing_buffers [buffer_crossings sg13g2_buf_4 sg13g2_buf_8 0]

# Every endpoint must be constrained, the scan flops' test pins too, so
# this waits for the chains.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
    puts $setup_problems
    error "check_setup found unconstrained or unclocked paths"
}

# Electrical repair and legal placement. The test ports are held by case
# analysis, which repair_design skips, so it runs with that lifted.
estimate_parasitics -placement
set held [get_ports {test_mode scan_en}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held

# Port diodes beside the ports' first gates, legalized with every cell
# (flow/port_diodes.tcl)
set port_diodes [add_port_diodes [list $clock_port]]
detailed_placement
check_placement -verbose
check_macros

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

# global route for the congestion map
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $stage_dir/congestion.rpt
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

# The routed wires of the rotators' selects and outputs span the band and
# come out far longer than the placement estimate, so the repairs run again
# on the global route's parasitics.
estimate_parasitics -global_routing
report_timing_to $stage_dir/timing_groute.rpt
set routed_wns_before [sta::worst_slack -max]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
repair_timing -setup -skip_pin_swap
detailed_placement
incr crossing_buffers [buffer_crossings sg13g2_buf_4 sg13g2_buf_8 0]
detailed_placement
check_placement -verbose
global_route -start_incremental
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt \
    -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set overflow_first $overflow
set overflow 0
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
estimate_parasitics -global_routing
report_timing_to $stage_dir/timing_groute_repaired.rpt
set routed_wns [sta::worst_slack -max]
set routed_tns [sta::total_negative_slack -max]

# Density of each region: the band below the strips, and the columns and
# slivers between and beside them. A region's capacity is the area of its
# rows, so halos don't count; a gap narrower than two halos holds no rows
# and is no region.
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

set core [[block] getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set strip_bottom $core_y1
set spans {}
foreach inst [macro_insts] {
    set box [$inst getBBox]
    set strip_bottom [expr {min($strip_bottom, [um [$box yMin]])}]
    lappend spans [list [um [$box xMin]] [um [$box xMax]]]
}
set spans [lsort -real -index 0 $spans]
set regions [list [list band $core_x0 $core_y0 $core_x1 $strip_bottom]]
set left $core_x0
set gaps {}
foreach span $spans {
    lassign $span x0 x1
    if {$x0 - $left > 2 * $macro_halo} {
        lappend gaps [list $left $x0]
    }
    set left [expr {max($left, $x1)}]
}
if {$core_x1 - $left > 2 * $macro_halo} {
    lappend gaps [list $left $core_x1]
}
set column 0
foreach gap $gaps {
    lassign $gap x0 x1
    if {$x0 == $core_x0} {
        set name "sliver west"
    } elseif {$x1 == $core_x1} {
        set name "sliver east"
    } else {
        set name "column [incr column]"
    }
    lappend regions [list $name $x0 $strip_bottom $x1 $core_y1]
}
set density_report [open $stage_dir/density.rpt w]
puts $density_report [format "%-12s %-30s %12s %12s %8s" region "box (um)" "rows (um2)" "cells (um2)" density]
set all_capacity 0.0
set all_used 0.0
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    lassign [region_density $x0 $y0 $x1 $y1] capacity used
    set all_capacity [expr {$all_capacity + $capacity}]
    set all_used [expr {$all_used + $used}]
    puts $density_report [format "%-12s %-30s %12.0f %12.0f %7.1f%%" $name \
        [format "%.0f,%.0f %.0f,%.0f" $x0 $y0 $x1 $y1] $capacity $used \
        [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]]
}
puts $density_report [format "%-12s %-30s %12.0f %12.0f %7.1f%%" all "" $all_capacity $all_used \
    [expr {100.0 * $all_used / $all_capacity}]]
close $density_report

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
set macro_area 0.0
foreach inst [macro_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "row_density_pct %.1f" [expr {100.0 * $all_used / $all_capacity}]]
puts $summary [format "wns_ns %.3f" $placed_wns]
puts $summary [format "tns_ns %.3f" $placed_tns]
puts $summary [format "hold_ns %.3f" $placed_hold]
puts $summary [format "wns_groute_before_repair_ns %.3f" $routed_wns_before]
puts $summary [format "wns_groute_ns %.3f" $routed_wns]
puts $summary [format "tns_groute_ns %.3f" $routed_tns]
lassign [report_port_diodes $stage_dir/port_diodes.rpt [list $clock_port]] count median largest missing
puts $summary [format "port_diodes %d median %.1f um largest %.1f um from the first gate or pin, %d ports without" \
    $count $median $largest $missing]
puts $summary "crossing_buffers $crossing_buffers"
puts $summary "overflow_first $overflow_first"
puts $summary "overflow $overflow"
close $summary
puts [exec cat $stage_dir/summary.rpt $stage_dir/density.rpt]

write_def $stage_dir/$top.def
write_stage $top
