# Top routing: diodes at the partitions' edges, global route, antenna
# repair and detailed route
source $::env(FLOW_DIR)/load.tcl
read_libs
read_liberty $::env(PARTITION_VIEWS)/${partition}_slow.lib
read_db $::env(INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# OpenROAD's abstract of a partition carries no antenna values, so the
# checker cannot see a violation on a net across a partition edge. Every
# such net gets a diode at its top-level end: one beside each partition
# input pin and one beside each gate that a partition output drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    global diode_master diodes
    set inst [odb::dbInst_create [block] $diode_master partition_diode_$diodes]
    incr diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            $iterm connect $net
        }
    }
}
foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } else {
            foreach sink [$net getITerms] {
                if {[$sink getIoType] eq "INPUT" && ![[[$sink getInst] getMaster] isBlock]} {
                    lassign [[$sink getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
global_connect
detailed_placement
check_placement -verbose

# global route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Slew and capacitance again on the routed estimate, diodes included: at
# the placement estimate a few SRAM data pins and long partition inputs
# came out over their limits once extracted.
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

proc report_timing_to {path} {
    sta::redirect_file_begin $path
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3
    report_wns -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}
report_timing_to $stage_dir/timing_groute.rpt
set groute_wns [sta::worst_slack -max]
set groute_tns [sta::total_negative_slack -max]
set groute_hold [sta::worst_slack -min]

# antennas on the global route, then on the detailed one
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $stage_dir/antenna_$antenna_rounds.rpt] > 0 && $antenna_rounds < 3} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $stage_dir/route_drc_$antenna_rounds.rpt -verbose 1
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

set summary [open $stage_dir/summary.rpt w]
puts $summary "partition_diodes $diodes"
puts $summary [format "wns_groute_ns %.3f" $groute_wns]
puts $summary [format "tns_groute_ns %.3f" $groute_tns]
puts $summary [format "hold_groute_ns %.3f" $groute_hold]
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts [exec cat $stage_dir/summary.rpt]

write_stage $top
