# Top output-port hold against the partitions' flops, on a fresh extraction
# of the shift-hold stage's database: each output port on the core clock
# whose function-mode hold slack at either corner lies under the partitions'
# lateness gets a delay cell ahead of its port buffer, and what changed is
# routed and extracted again.
#
# An output's budget counts from the mean clock arrival of the block's
# registers. At the top those are the top's own registers, since a
# partition is a macro there; in the flat block most of them are the
# partitions' flops, which sit behind each partition's clock pin by the
# mean latency of its views. On henan_rx-final-13 the partitions' flops
# came 0.43 ns (slow) and 0.19 ns (fast) after the top's registers' mean,
# and flat timing (checks/flat_timing) chose one of them as the reference:
# m_axis_tdata[4] held by +0.257 ns at the top and missed by 0.019 ns
# flat. The margin here is the later of the two populations, so it bounds
# any reference between them.
set eco_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/top_eco_session.tcl
source $::env(FLOW_DIR)/partition_latency.tcl
set before_figures [report_corner_timing $stage_dir/timing_before.rpt]

# The SDC's late derate, which the reference's arrival carries
set late_derate 1.05
# Setup slack (ns) that a port must keep after its delay cell
set port_setup_floor 1.0
# Delay cells by rising delay at the smallest load of their slow and fast
# tables (ns), shortest first
set delay_steps {
    sg13g2_dlygate4sd1_1 {slow 0.180 fast 0.079}
    sg13g2_dlygate4sd2_1 {slow 0.257 fast 0.116}
    sg13g2_dlygate4sd3_1 {slow 0.538 fast 0.240}
}

# Margin of each corner for outputs on the core clock: how far the
# partitions' flops come after the top's registers, at least 0
proc partition_lateness {} {
    global partition partition_slots clock_port late_derate
    set lateness {}
    foreach corner {slow fast} {
        set view_mean [dict get [read_partition_latency $::env(PARTITION_VIEWS)/${partition}_$corner.latency] mean]
        set top_mean [mean_clock_arrival $clock_port $corner]
        set latest 0.0
        foreach inst [lsort [dict keys $partition_slots]] {
            set pin [sta::find_pin $inst/$clock_port]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no clock pin $inst/$clock_port"
            }
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock_port $corner]} {
                error "$inst/$clock_port has no $clock_port arrival at $corner"
            }
            set arrival [expr {[sta::time_sta_ui [dict get $arrivals $clock_port $corner]] + $view_mean}]
            set latest [expr {max($latest, $arrival)}]
        }
        dict set lateness $corner [expr {max(0.0, $late_derate * ($latest - $top_mean))}]
        puts [format "port hold: %s top registers' mean %.3f ns, partitions' flops up to %.3f ns" \
                  $corner $top_mean $latest]
    }
    return $lateness
}

# Worst slack (ns) of the paths to a port at one corner, and the clock of
# the worst hold path, or {} if none is constrained
proc port_slacks {port corner} {
    set found {}
    foreach side {min max} {
        set ends [find_timing_paths -path_delay $side -corner $corner -to $port -group_path_count 1]
        if {![llength $ends]} {
            return {}
        }
        set path_end [lindex $ends 0]
        dict set found $side [sta::time_sta_ui [$path_end slack]]
        if {$side eq "min"} {
            dict set found clock [sta::get_name [$path_end target_clk]]
        }
    }
    return $found
}

# The hold slack (ns) that a port needs at one corner, from port_slacks:
# the partitions' lateness on the core clock, else none
proc port_margin {slacks corner} {
    global clock_port lateness
    return [expr {[dict get $slacks clock] eq $clock_port ? [dict get $lateness $corner] : 0.0}]
}

# The input pin of the cell that drives a port
proc port_buffer_pin {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                error "port $name is driven by [$inst getName], which is no buffer"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
                }
            }
        }
    }
    error "no cell drives port $name"
}

set lateness [partition_lateness]
set port_pins {}
set port_masters {}
set left {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set setup 1e9
    set margins {}
    foreach corner {slow fast} {
        set slacks [port_slacks $port $corner]
        if {![dict size $slacks]} {
            continue
        }
        dict set margins $corner [expr {[port_margin $slacks $corner] - [dict get $slacks min]}]
        set setup [expr {min($setup, [dict get $slacks max])}]
    }
    if {![dict size $margins] || [tcl::mathfunc::max {*}[dict values $margins]] <= 0.0} {
        continue
    }
    # the shortest cell that covers the shortfall at both corners, with
    # the early derate taken off its delay
    set chosen ""
    dict for {master delays} $delay_steps {
        set covers 1
        dict for {corner shortfall} $margins {
            if {0.95 * [dict get $delays $corner] < $shortfall} {
                set covers 0
            }
        }
        if {$covers} {
            set chosen $master
            break
        }
    }
    if {$chosen eq "" || $setup - [dict get $delay_steps $chosen slow] < $port_setup_floor} {
        lappend left "$name shortfall $margins setup $setup"
        continue
    }
    dict set port_pins $name [port_buffer_pin $name]
    dict set port_masters $name $chosen
}

set route [insert_delay_cells $port_pins $port_masters port_hold_delay]
set after_figures [write_and_extract [dict size $port_pins] port_hold]

# Ports still under their margin on the new extraction
set short {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach corner {slow fast} {
        set slacks [port_slacks $port $corner]
        if {![dict size $slacks]} {
            continue
        }
        set margin [port_margin $slacks $corner]
        if {[dict get $slacks min] < $margin} {
            lappend short [format "%s %s hold %.3f ns against %.3f ns" $name $corner [dict get $slacks min] $margin]
        }
    }
}

set summary [open $stage_dir/summary.rpt w]
write_corner_figures $summary "func, extracted, before" $before_figures
write_corner_figures $summary "func, extracted, after" $after_figures
dict for {corner value} $lateness {
    puts $summary [format "margin_%s %.3f" $corner $value]
}
puts $summary "port_delay_cells [dict size $port_pins]"
dict for {name pin} $port_pins {
    puts $summary "  $name [dict get $port_masters $name]"
}
puts $summary "ports_left [llength $left]"
foreach line $left {
    puts $summary "  $line"
}
puts $summary "ports_short [llength $short]"
foreach line $short {
    puts $summary "  $line"
}
write_route_figures $summary $route $after_figures
close $summary
puts [exec cat $stage_dir/summary.rpt]
