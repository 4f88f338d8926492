# Top load repair on the ECO's routed database: each driver still over its
# capacitance limit at the slow corner gets a buffer beside it that takes
# over its loads, each group of clock pins still over the slew bar a clock
# buffer of its own, and the changed nets are routed again
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl

source $::env(FLOW_DIR)/top_corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}
read_corner_spef $::env(SPEF)

# The ECO's rounds can leave a pin over its limit where a repair sized a
# cell on its pins' load alone. In the rounds of release 1.1 the shift
# round's hold repair put a delay cell (hold11210, sg13g2_dlygate4sd3_1) at
# the root of the scan enable's tree, where it met 0.34 pF of wire against
# its 0.30 once routed; the third round cleared it. A delay cell has no
# larger size, so such a cell keeps its delay towards the hold paths, and a
# buffer beside it drives the wire. The same holds for an SRAM output over
# its 0.06 pF: A_DOUT[63] of a sample SRAM stayed at 0.065 pF through three
# rounds, and was the one pin that this stage buffered on henan_rx-final-10.
proc capacitance_violators {} {
    set report $::stage_dir/capacitance.rpt
    sta::redirect_file_begin $report
    report_check_types -max_capacitance -violators
    sta::redirect_file_end
    set pins {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $handle
    return $pins
}

# Loads with the test ports free, as the ECO judges them
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports

set load_buffer_cell sg13g2_buf_8
set masters [placed_masters]
global_route -start_incremental -allow_congestion
set repaired {}
set synchronizer_nets [synchronizer_first_stage_nets]
foreach name [capacitance_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[lsearch -exact $synchronizer_nets $net] >= 0} {
        error "$name: a load buffer would stand between a synchronizer's stages"
    }
    set load [net_load_pf $net [slow_scene]]
    lassign [$iterm getAvgXY] found x y
    # free names: the second pass finds the first pass's buffers
    set index 0
    while {[[block] findInst load_buffer_$index] ne "NULL" || [[block] findNet load_net_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $load_buffer_cell] load_buffer_$index]
    set output [odb::dbNet_create [block] load_net_$index]
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
            $sink disconnect
            $sink connect $output
        }
    }
    foreach port [$net getBTerms] {
        $port disconnect
        $port connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend repaired [list $name [format %.3f $load]]
}
# Clock pins over the slew bar
#
# The ECO buffers the slow clock pins of a net at their centre, once a
# round. On henan_rx-eco-8 seven flops of sample SRAM 0's write data sat
# in two groups far apart, and each round's buffer stood between them: the
# third left two pins at 192.5 ps at the typical corner against sign-off's
# 150 ps. Here the slow pins of a net are grouped by distance, and each
# group gets a clock buffer at its own centre. The two stages of a
# synchronizer on one clock net go into one group together, so that no
# buffer comes between their clocks.
set clock_slew_limit 0.15
set clock_group_reach [dbu 60.0]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" &&
            ![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend slow_clock_pins [[$iterm getNet] getName] $iterm
        }
    }
}
set clock_groups {}
dict for {net_name iterms} $slow_clock_pins {
    foreach iterm $iterms {
        set partner [synchronizer_clock_partner $iterm]
        if {$partner ne "" && [lsearch -exact $iterms $partner] < 0} {
            lappend iterms $partner
        }
    }
    set groups {}
    foreach iterm $iterms {
        set partner [synchronizer_clock_partner $iterm]
        set partner_group -1
        for {set index 0} {$partner ne "" && $index < [llength $groups]} {incr index} {
            if {[lsearch -exact [lindex $groups $index] $partner] >= 0} {
                set partner_group $index
            }
        }
        if {$partner_group >= 0} {
            lset groups $partner_group [concat [lindex $groups $partner_group] [list $iterm]]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [centre_of [lindex $groups $index]] group_x group_y
            if {abs($x - $group_x) + abs($y - $group_y) <= $clock_group_reach} {
                lset groups $index [concat [lindex $groups $index] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $iterm]
        }
    }
    foreach group $groups {
        set slew_index 0
        while {[[block] findInst clock_slew_buffer_$slew_index] ne "NULL" ||
               [[block] findNet clock_slew_net_$slew_index] ne "NULL"} {
            incr slew_index
        }
        lassign [centre_of $group] x y
        clock_buffer_ahead $group $clock_balance_buffer $x $y \
            clock_slew_buffer_$slew_index clock_slew_net_$slew_index
        lappend clock_groups [format "%-40s %2d pins, clock_slew_buffer_%d" $net_name [llength $group] $slew_index]
    }
    set net [[block] findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A new clock buffer delays its flops a little: on the first build of this
# stage write_index[2] of the sample ring missed hold at the fast corner by
# 0.011 ns, which the repair could not see while the buffer's nets had no
# wires. The stage therefore runs twice, the second time on the first's
# extracted wires, and hold is repaired as the ECO's function round does,
# with scan_en free.
set_case_analysis 0 [get_ports test_mode]
keeping_synchronizer_pairs {repair_timing -hold -hold_margin 0.03 -setup_margin 0.05}
unset_case_analysis [get_ports test_mode]

set eco_diodes [diodes_for_new_cells $masters]
global_connect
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
}
if {$markers || $antenna_nets} {
    write_db $stage_dir/${top}_rejected.odb
} else {
    write_stage $top
}

# Function-mode timing on the new extraction; the shift mode is judged by
# sign-off
extract_spef $stage_dir/loads.spef
read_corner_spef $stage_dir/loads.spef
sta::redirect_file_begin $stage_dir/electrical.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set_case_analysis 0 $test_ports
set function_figures [report_corner_timing $stage_dir/timing.rpt]

set summary [open $stage_dir/summary.rpt w]
puts $summary "buffered_drivers [llength $repaired]"
foreach entry $repaired {
    puts $summary [format "  %-50s %s pF before" {*}$entry]
}
puts $summary "clock_slew_buffers [llength $clock_groups]"
foreach line $clock_groups {
    puts $summary "  $line"
}
write_corner_figures $summary "function, extracted" $function_figures
puts $summary "eco_diodes $eco_diodes"
puts $summary "new_or_resized_cells $moved"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_nets_within_margin $margin_nets"
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "load repair left $markers markers and $antenna_nets antenna nets"
}
