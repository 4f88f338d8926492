# Abstract of a hardened level from a saved stage: its LEF, or its timing
# model at one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
    read_db $::env(INPUT)
    write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
    source $::env(FLOW_DIR)/antenna_lef.tcl
    set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
    foreach master $macro_masters {
        lappend cell_lefs $kit/sg13g2_sram/lef/$master.lef
    }
    if {[info exists partition]} {
        lappend cell_lefs $::env(PARTITION_VIEWS)/$partition.lef
    }
    add_antenna_figures $stage_dir/$top.lef $cell_lefs
    exit
}

# Only this corner's views are loaded. With several corners in one run
# the fast model takes the slow corner's clock-to-output.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $view] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl

# The model would count a port's driving cell into every arc, the clock's
# too, so the constraints are read without set_driving_cell.
set ::clock_tree_built [expr {$::env(ABSTRACT_STAGE) ni {floorplan pdn place}}]
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
set model_sdc $stage_dir/${view}.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink
read_constraints $model_sdc

# parasitics: extracted once routed, as the stages extract, with this
# corner's scale; else estimated
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_spef $stage_dir/${view}.spef
    read_spef [scaled_spef $stage_dir/${view}.spef $view]
} elseif {$::clock_tree_built} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The model's arcs start at the port, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]

# Clock latencies the top's tree balances against: the mean over every
# register, which the port budgets count from, and the means over the
# registers that capture from the input ports and launch to the output
# ports, which meet the top's own registers across the boundary. On
# ldpc_dec-final-4 these came 0.10 and 0.17 ns after the mean at the slow
# corner, so one figure cannot serve both. Before the tree all are zero.
proc clock_pin_arrival {inst} {
    foreach pin [get_pins -quiet [get_full_name $inst]/*] {
        if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin clocks]] eq "clk"} {
            return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        }
    }
    return ""
}

proc port_register_latency {direction} {
    set ports [get_ports -filter "direction == $direction"]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set instances {}
    foreach end $ends {
        if {$direction eq "input"} {
            set inst [[$end pin] instance]
        } else {
            set inst ""
            foreach pin [lreverse [[$end path] pins]] {
                if {[string match */Q [get_full_name $pin]]} {
                    set inst [$pin instance]
                    break
                }
            }
        }
        if {$inst ne ""} {
            dict set instances [get_full_name $inst] $inst
        }
    }

    # Arrivals are read only once the path ends are done with, since a
    # timing query frees them.
    set registers {}
    dict for {name inst} $instances {
        set arrival [clock_pin_arrival $inst]
        if {$arrival ne ""} {
            dict set registers $name $arrival
        }
    }
    if {![dict size $registers]} {
        error "no register behind the $direction ports"
    }
    set values [dict values $registers]
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# The same for each port alone: the registers that capture from an input
# port, or all that launch to an output port. The top delays the registers
# that meet each port onto these. On ldpc_dec-final-5 the registers behind
# dout_last and dout_valid came 4.87 ns after the clock pin against 4.59
# over all output ports, so the top's registers that capture from them
# were clocked 0.2 to 0.5 ns ahead of their launch in flat timing. Clock
# gates are left out, as the top leaves its own.
proc single_port_latency {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 10000 \
            -endpoint_path_count 10000 -unique_paths_to_endpoint]
    }
    set instances {}
    foreach end $ends {
        if {[get_property $port direction] eq "input"} {
            set inst [[$end pin] instance]
        } else {
            set inst ""
            foreach pin [lreverse [[$end path] pins]] {
                if {[string match */Q [get_full_name $pin]]} {
                    set inst [$pin instance]
                    break
                }
            }
        }
        if {$inst ne "" && ![string match *lgcp* [get_property $inst ref_name]]} {
            dict set instances [get_full_name $inst] $inst
        }
    }
    set values {}
    dict for {name inst} $instances {
        set arrival [clock_pin_arrival $inst]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    return $values
}

set sink [open $stage_dir/${top}_$view.latency w]
if {$::clock_tree_built} {
    puts $sink [format "mean %.4f" [mean_clock_arrival clk]]
    foreach direction {input output} {
        lassign [port_register_latency $direction] latency count
        puts $sink [format "%s %.4f %d" $direction $latency $count]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp {^(clk|scan_.*|test_mode)$} $name]} {
            continue
        }
        set values [single_port_latency $port]
        if {[llength $values]} {
            puts $sink [format "port %s %.4f %d" $name \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
        }
    }
} else {
    puts $sink "mean 0.0\ninput 0.0 0\noutput 0.0 0"
}
close $sink

write_timing_model -library_name ${top}_$view -cell_name $top $stage_dir/${top}_$view.lib
