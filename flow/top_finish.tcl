# Top finishing: filler cells, supply connections, the final database,
# DEF and netlist, and timing at both corners on extracted parasitics
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl

source $::env(FLOW_DIR)/top_corners.tcl

# A net that carries a port's name without being that port's net would be
# merged with the port in the netlist and the DEF: the ECO's buffer on
# scan_in[2] left the logic side of the buffer on the net named scan_in[2],
# which sign-off then read as a port with two drivers and an undriven hold
# buffer. Such a net is renamed; its wires stay.
set renamed_nets {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [[block] findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set label [string map {[ _ ] {}} $name]
        $net rename port_logic_$label
        lappend renamed_nets $name
    }
}
# An input port whose net has another name is written as an unconnected
# wire (write_verilog gives only outputs an assign), so each port's own
# net takes the port's name once that name is free.
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne $name && [llength [$net getBTerms]] == 1 &&
        [[block] findNet $name] eq "NULL"} {
        lappend renamed_nets "[$net getName]->$name"
        $net rename $name
    }
}
puts "renamed_nets [llength $renamed_nets] $renamed_nets"

# Plain fill only: the decap cells can break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.unconnected.rpt
}

write_stage $top
write_def $stage_dir/$top.def
write_verilog -remove_cells $fill_cells $stage_dir/$top.v

# timing on the extracted wires
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
extract_spef $stage_dir/$top.spef
read_corner_spef $stage_dir/$top.spef

sta::redirect_file_begin $stage_dir/timing.rpt
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set summary [open $stage_dir/summary.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} label {setup hold} {
        puts $summary [format "%s_%s_ns %.3f" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
}
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
set fillers 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fillers
    }
}
puts $summary "fill_cells $fillers"
puts $summary "renamed_nets [llength $renamed_nets] $renamed_nets"
close $summary
puts [exec cat $stage_dir/summary.rpt]
