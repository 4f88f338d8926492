# Top routing: diodes at the partitions' edges and the input ports, global
# route, antenna repair and detailed route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl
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
proc add_diode {name net x y} {
    global diode_master
    set inst [odb::dbInst_create [block] $diode_master $name]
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
            add_diode partition_diode_$diodes $net $x $y
            incr diodes
        } else {
            foreach sink [$net getITerms] {
                if {[$sink getIoType] eq "INPUT" && ![[[$sink getInst] getMaster] isBlock]} {
                    lassign [[$sink getInst] getLocation] x y
                    add_diode partition_diode_$diodes $net $x $y
                    incr diodes
                }
            }
        }
    }
}

# The chip's wire into an input port is a long antenna that this level's
# checker never sees, so every gate that a port drives (its port buffer,
# where one stands) gets a diode beside it too.
set port_diodes 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink getIoType] eq "INPUT" && ![[$inst getMaster] isBlock] &&
            [$inst getMaster] ne $diode_master} {
            lassign [$inst getLocation] x y
            add_diode port_diode_$port_diodes $net $x $y
            incr port_diodes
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
keeping_synchronizer_pairs {repair_design -slew_margin $repair_margin -cap_margin $repair_margin}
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

# Antennas on the global route, then on the detailed one, within the margin
# of the kit's cumulative limits (see with_antenna_margin)
with_antenna_margin {repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin}
check_placement -verbose

detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set antenna_rounds 0
while {$antenna_rounds < 3 &&
       [with_antenna_margin {check_antennas -report_file $stage_dir/antenna_$antenna_rounds.rpt}] > 0} {
    with_antenna_margin {repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin}
    detailed_route -output_drc $stage_dir/route_drc_$antenna_rounds.rpt -verbose 1
    incr antenna_rounds
}
set margin_nets [with_antenna_margin {check_antennas -report_file $stage_dir/antenna_margin.rpt}]
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

set summary [open $stage_dir/summary.rpt w]
puts $summary "partition_diodes $diodes"
puts $summary "port_diodes $port_diodes"
puts $summary [format "wns_groute_ns %.3f" $groute_wns]
puts $summary [format "tns_groute_ns %.3f" $groute_tns]
puts $summary [format "hold_groute_ns %.3f" $groute_hold]
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_nets_within_margin $margin_nets"
close $summary
puts [exec cat $stage_dir/summary.rpt]

write_stage $top
