# Top ECO on the routed database: wider supply straps under the taps,
# buffers at the scan ports that stitching left bare, delay ahead of the
# port registers that the tree clocks early and ahead of the partitions'
# clock pins and the registers that face them
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl

# Antenna repair reroutes with the congestion that the round's global route
# allows, as in flow/top_eco_shift.tcl
rename repair_antennas repair_antennas_within_capacity
proc repair_antennas {args} {
    repair_antennas_within_capacity {*}$args -allow_congestion
}

source $::env(FLOW_DIR)/top_corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}
read_corner_spef $::env(SPEF)
set before_figures [report_corner_timing $stage_dir/timing_before.rpt]

set masters [placed_masters]

# Supply straps under the taps
#
# Each tap feeds its rail's edge strap, which carries up to 28 mA along the
# die edge before TopMetal1 takes it inwards, and that run was most of the
# 12 mV drop. The four edge straps are widened away from the die edge, up
# to 5 um (TopMetal2's wide-line spacing) from the next strap of the other
# net. TopMetal2 carries no signal, so no route changes.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set strap_space [dbu 5.0]
set strap_width [dbu 25.0]
set taps {}
foreach net_name {VDD VSS} {
    foreach pin [[[block] findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set straps {}
foreach net_name {VDD VSS} {
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2 &&
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $taps} {
                dict lappend straps [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $net_name $wire]
            }
        }
    }
}

# Boxes that overlap in y form one strap, so that a second round finds the
# straps already widened. The taps are left out: each spans the edge's two
# straps, and with them in, the edge's pair read as one strap and the next
# pair was widened in its place.
set rows {}
foreach range [lsort -integer -index 0 [dict keys $straps]] {
    lassign $range y0 y1
    if {[llength $rows] && $y0 <= [lindex $rows end 1]} {
        lset rows end 1 [expr {max($y1, [lindex $rows end 1])}]
        lset rows end 2 [concat [lindex $rows end 2] [dict get $straps $range]]
    } else {
        lappend rows [list $y0 $y1 [dict get $straps $range]]
    }
}
set last [expr {[llength $rows] - 1}]
set widened {}
foreach index [list 0 1 [expr {$last - 1}] $last] {
    lassign [lindex $rows $index] y0 y1 segments
    set old_height [expr {$y1 - $y0}]
    if {$index <= 1} {
        set y1 [expr {min($y0 + $strap_width, [lindex $rows [expr {$index + 1}] 0] - $strap_space)}]
    } else {
        set y0 [expr {max($y1 - $strap_width, [lindex $rows [expr {$index - 1}] 1] + $strap_space)}]
    }
    if {$y1 - $y0 <= $old_height} {
        continue
    }
    foreach segment $segments {
        lassign $segment x0 x1 net_name wire
        odb::dbSBox_create $wire $topmetal2 $x0 $y0 $x1 $y1 STRIPE
    }
    lappend widened [format "%-4s %9.2f %9.2f" $net_name [um $y0] [um $y1]]
}

global_route -start_incremental -allow_congestion

# Port buffers
#
# The top's chains are stitched after buffer_ports, so a chain whose ends
# got no repair buffer meets its ports with logic.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers {}
proc bare_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name] || ![bare_port $bterm]} {
        continue
    }
    set label [string map {[ _ ] {}} $name]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [odb::dbInst_create [block] $port_buffer_master port_buffer_$label]
    set port_net [odb::dbNet_create [block] port_net_$label]
    set logic_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $logic_net
    } else {
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm X] connect $port_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $name
}

# Lockup latches ahead of falling-edge scan flops
set scan_latches [scan_lockup_latches $scan_chains]

# Loads near their limits
#
# The partitions' views now carry the slow corner's input capacitance of
# sign-off's extraction, higher than in the views that placement repaired
# on: two nets into the partitions were 645.6 and 314.8 fF at sign-off,
# against 600 and 300. Drivers are resized first, which keeps the wires,
# and only what that leaves is buffered. The routed nets are timed on
# sign-off's extraction (the ECO's figure for a net came within 1% of
# sign-off's), so the margin need only cover the new nets, which are short.
set eco_electrical_margin 5
set resized_for_load [keeping_synchronizer_pairs {repair_loads $eco_electrical_margin}]

# Clock pins near sign-off's slew bar
#
# Sign-off holds every clock pin to 150 ps at the typical corner. On
# henan_rx-final-8 two flops beside a sample SRAM sat 800 um from the
# sg13g2_buf_16 of their gated leaf net and reached 150.1 and 149.7 ps
# there (190 ps at the slow corner), while every other clock pin stayed
# under 85 ps (121 ps slow). Register clock pins over 0.15 ns at the slow
# corner get a clock buffer beside them, one for each net, which then
# drives them alone. Macro clock pins are left to their taps.
set clock_slew_limit 0.15
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" &&
            ![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend slow_clock_pins [[$iterm getNet] getName] [list $iterm $slew]
        }
    }
}
set slew_report {}
set slew_index 0
dict for {net_name entries} $slow_clock_pins {
    while {[[block] findInst clock_slew_buffer_$slew_index] ne "NULL" ||
           [[block] findNet clock_slew_net_$slew_index] ne "NULL"} {
        incr slew_index
    }
    set iterms [lmap entry $entries {lindex $entry 0}]
    lassign [centre_of $iterms] x y
    clock_buffer_ahead $iterms $clock_balance_buffer $x $y \
        clock_slew_buffer_$slew_index clock_slew_net_$slew_index
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    lappend slew_report [format "%-40s %2d pins up to %.3f ns, clock_slew_buffer_%d" \
        $net_name [llength $iterms] $worst $slew_index]
}

# Port registers clocked early
#
# Port budgets count from the registers' mean clock arrival, and sign-off
# holds every port register within 0.5 ns of it. A few that the tree left
# about 0.5 to 0.9 ns early are moved, one leaf net at a time, behind a
# chain of clock buffers beside them, each worth about 0.11 ns.
lassign [find_port_registers [list $clock_port apb_pclk jtag_tck]] port_registers output_registers

set registers_mean [mean_clock_arrival $clock_port slow]
set port_register_window 0.3
set early_pins {}
# A clock gate whose enable comes from a port is not a port register: it
# stands ahead of its registers by design, and delaying it made every
# register behind it late (s_axis_tvalid's gate, 0.66 ns, on one build).
foreach name [dict keys $port_registers] {
    if {[string match *lgcp* [get_property [get_cells $name] ref_name]]} {
        continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [get_full_name [get_property $clock_pin clocks]] ne $clock_port} {
        continue
    }
    set arrival [slow_arrival $clock_pin]
    if {$arrival < $registers_mean - $port_register_window} {
        set iterm [sta::sta_to_db_pin $clock_pin]
        dict lappend early_pins [[$iterm getNet] getName] [list $iterm $clock_pin]
    }
}

# A synchronizer's first stage rides with its second
#
# A register moved behind delay buffers may be a synchronizer's second
# stage (the core reset synchronizer's faces the partitions). Left where it
# was, its first stage would then clock about 0.5 ns earlier, and hold
# repair would put a delay cell between the two stages, which shortens the
# time the first stage has to settle. The first stage (a flop named
# NAME.stage1 that drives the register's D) is therefore moved onto the
# second stage's delayed clock net, wherever the lists had it, and the net
# between the stages is kept from hold repair below.
proc synchronizer_first_stage_clock {clock_iterm} {
    set d [[$clock_iterm getInst] findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$d getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {\.stage1\$} [$driver getName]] &&
            [$driver findITerm CLK] ne "NULL"} {
            return [$driver findITerm CLK]
        }
    }
    return ""
}

# Takes the {net {entry ...}} lists of clock pins to delay, an entry being
# {iterm sta_pin ...}, and returns them with each first stage in its second
# stage's list, with that entry's further fields
set riding_first_stages {}
proc with_first_stages {pins_by_net} {
    global clock_port riding_first_stages
    set riders {}
    dict for {net_name entries} $pins_by_net {
        foreach entry $entries {
            set first [synchronizer_first_stage_clock [lindex $entry 0]]
            if {$first eq ""} {
                continue
            }
            set first_pin [get_pins -quiet [[$first getInst] getName]/CLK]
            if {$first_pin eq "" || [get_full_name [get_property $first_pin clocks]] ne $clock_port} {
                continue
            }
            dict set riders $first [list $net_name [lreplace $entry 0 1 $first $first_pin]]
        }
    }
    set result {}
    dict for {net_name entries} $pins_by_net {
        foreach entry $entries {
            if {![dict exists $riders [lindex $entry 0]]} {
                dict lappend result $net_name $entry
            }
        }
    }
    dict for {first ride} $riders {
        lassign $ride net_name entry
        if {[dict exists $result $net_name]} {
            dict lappend result $net_name $entry
            lappend riding_first_stages [[$first getInst] getName]
        }
    }
    return $result
}
set early_pins [with_first_stages $early_pins]

set delay_buffers 0
set delay_report {}
# A later round on an ECO database finds the earlier rounds' buffers, so
# the names continue from the first free number.
set delay_index 0
while {[[block] findInst port_register_delay_$delay_index] ne "NULL" ||
       [[block] findNet port_register_delay_net_$delay_index] ne "NULL"} {
    incr delay_index
}

# Clock buffers beside the given clock pins, one after another ahead of
# them, while the probe's slow arrival stays below the limit. Returns the
# arrival before and after, and the number of buffers.
proc delay_clock_pins {iterms probe limit} {
    global clock_balance_buffer delay_index delay_buffers
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set before [slow_arrival $probe]
    set reached $before
    set stages 0
    while {$reached < $limit && $stages < 12} {
        set buffer [clock_buffer_ahead $iterms $clock_balance_buffer $x $y \
            port_register_delay_$delay_index port_register_delay_net_$delay_index]
        incr delay_index
        incr delay_buffers
        set iterms [list [$buffer findITerm A]]
        set reached [slow_arrival $probe]
        incr stages
    }
    return [list $before $reached $stages]
}

dict for {net_name entries} $early_pins {
    set iterms [lmap entry $entries {lindex $entry 0}]
    lassign [delay_clock_pins $iterms [lindex $entries 0 1] [expr {$registers_mean - 0.11}]] before reached stages
    lappend delay_report [format "%-40s %2d pins %7.3f -> %7.3f ns, %d buffers" \
        $net_name [llength $entries] $before $reached $stages]
}

# Partition clock pins and the registers that face them
#
# Each partition's clock pin is delayed until its registers' mean reaches
# the top's at the slow corner, so that the mean of the whole flat design,
# which its port budgets count from, stays the top's own. The partition's
# port registers come later than its mean (the latencies of its views,
# port by port), so the top's registers that launch into a partition or
# capture from it are then delayed onto the arrival of the port registers
# that they meet. The tree taps the pins early by a lead, so delay alone
# reaches each target.
source $::env(FLOW_DIR)/partition_latency.tcl
set partition_latency [read_partition_latency $::env(PARTITION_VIEWS)/${partition}_slow.latency]
set partition_pin_report {}
set facing_targets {}
foreach inst_name [dict keys $partition_slots] {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no partition $inst_name"
    }
    set clock_iterm [$inst findITerm $clock_port]
    set clock_pin [get_pins $inst_name/$clock_port]
    set target [expr {$registers_mean - [dict get $partition_latency mean]}]
    lassign [delay_clock_pins [list $clock_iterm] $clock_pin [expr {$target - 0.055}]] before reached stages
    lappend partition_pin_report [format "%-8s target %7.3f, %7.3f -> %7.3f ns, %d buffers" \
        $inst_name $target $before $reached $stages]

    foreach pin [get_pins $inst_name/*] {
        set port_name [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(clk|clk_en|scan_.*|test_mode)$} $port_name]} {
            continue
        }
        # The port's own registers where the views give them, else the
        # mean over all ports of its direction
        set port_latency [dict get $partition_latency port]
        if {[dict exists $port_latency $port_name]} {
            set latency [dict get $port_latency $port_name]
        } else {
            set latency [dict get $partition_latency [get_property $pin direction]]
        }
        if {[get_property $pin direction] eq "input"} {
            set target [expr {$reached + $latency}]
            foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                foreach path_pin [lreverse [[$path path] pins]] {
                    if {[string match */Q [get_full_name $path_pin]]} {
                        dict lappend facing_targets [get_full_name [$path_pin instance]] $target
                        break
                    }
                }
            }
        } else {
            set target [expr {$reached + $latency}]
            foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
                dict lappend facing_targets [get_full_name [[$path pin] instance]] $target
            }
        }
    }
}

set facing_pins {}
set facing_late 0
set facing_capped 0
# A register that also meets a top port stays within sign-off's port skew
# bound of the mean (0.5 ns): its target is capped at 0.40 ns after the
# mean, since delay_clock_pins can pass its limit by up to one buffer. With
# port-by-port latencies, the registers that capture dout_valid and
# dout_last (4.85 ns behind the partition's pin) had targets up to 0.51 ns
# after the mean on henan_rx-final-7.
set facing_port_register_cap [expr {$registers_mean + 0.40}]
# A clock gate that a partition output enables is left alone: delaying it
# would delay every register behind it, and those that face the partition
# are delayed one by one.
dict for {name targets} $facing_targets {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [get_full_name [get_property $clock_pin clocks]] ne $clock_port ||
        [string match *lgcp* [get_property [get_cells $name] ref_name]]} {
        continue
    }
    set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
    if {[dict exists $port_registers $name] && $target > $facing_port_register_cap} {
        set target $facing_port_register_cap
        incr facing_capped
    }
    if {[slow_arrival $clock_pin] < $target - 0.055} {
        set iterm [sta::sta_to_db_pin $clock_pin]
        dict lappend facing_pins [[$iterm getNet] getName] [list $iterm $clock_pin $target]
    } else {
        incr facing_late
    }
}
set facing_pins [with_first_stages $facing_pins]
set facing_report {}
dict for {net_name entries} $facing_pins {
    set iterms [lmap entry $entries {lindex $entry 0}]
    set target [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    lassign [delay_clock_pins $iterms [lindex $entries 0 1] [expr {$target - 0.055}]] before reached stages
    lappend facing_report [format "%-40s %2d pins target %7.3f, %7.3f -> %7.3f ns, %d buffers" \
        $net_name [llength $entries] $target $before $reached $stages]
}
global_connect

# Scan enable tree
#
# scan_en reaches every scan flop through buffers that repair sized for
# their load limits alone, and its path to the falling-edge flop jtag_tdo
# has half the test period. On one build it missed by 0.164 ns at
# sign-off's slow corner in shift mode, 1.08 ns of it in a sg13g2_buf_1
# driving 230 fF. The setup repair runs with scan_en held and never sees
# these paths, so each buffer of the tree is sized for its load here.
proc scan_enable_size {load_pf} {
    if {$load_pf > 0.12} {
        return 8
    } elseif {$load_pf > 0.04} {
        return 4
    }
    return 0
}
set scan_enable_resized {}
set queue [list [[[block] findBTerm scan_en] getNet]]
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] ||
            [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend queue $output
        set wanted [scan_enable_size [net_load_pf $output [slow_scene]]]
        if {$wanted > $size} {
            replace_cell [$inst getName] sg13g2_buf_$wanted
            dict set scan_enable_resized [$inst getName] [list $master sg13g2_buf_$wanted]
        }
    }
}

# The later capture costs the scan paths into the delayed registers their
# hold (-0.27 ns on granted[0] SCD at the slow corner), and setup had
# -0.005 ns left on the new extraction. Hold is repaired with scan_en
# free, so that the shift paths, the lockup latches' among them, are
# repaired with the others.
set eco_setup_margin 0.02
set eco_hold_margin 0.02
keeping_synchronizer_pairs {
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    unset_case_analysis [get_ports scan_en]
    set delay_swaps [delay_cells_for_hold $eco_hold_margin $eco_setup_margin]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    set_case_analysis 0 [get_ports scan_en]
}

# Diodes for new cells on partition outputs and input ports
set eco_diodes [diodes_for_new_cells $masters]

# Only new and resized cells move in legalization, so that no other wire
# is lost.
set moved [legalize_changed $masters]
check_placement -verbose
global_route -end_incremental -allow_congestion

set antenna_route_rounds 3
lassign [route_with_antenna_margin] markers antenna_rounds antenna_nets margin_nets
if {$markers || $antenna_nets} {
    write_db $stage_dir/${top}_rejected.odb
} else {
    write_stage $top
}

extract_spef $stage_dir/eco.spef
read_corner_spef $stage_dir/eco.spef
set after_figures [report_corner_timing $stage_dir/timing.rpt]
set after_mean [mean_clock_arrival $clock_port slow]

# The load repair comes before the clock and hold changes, which can leave
# a pin over its limit (a sample SRAM's A_WEN at 0.71 ns against 0.60 after
# one round), so electrical misses also call for another round.
set misses [expr {[timing_misses $after_figures] + [electrical_misses $stage_dir/electrical.rpt]}]

set summary [open $stage_dir/summary.rpt w]
write_corner_figures $summary "extracted, before" $before_figures
write_corner_figures $summary "extracted, after" $after_figures
puts $summary "widened_straps [llength $widened]"
foreach line $widened {
    puts $summary "  $line"
}
puts $summary "port_buffers [llength $port_buffers] $port_buffers"
puts $summary "scan_lockup_latches [llength $scan_latches] $scan_latches"
puts $summary [format "registers_mean_ns %.3f before, %.3f after" $registers_mean $after_mean]
puts $summary "resized_for_load [dict size $resized_for_load]"
dict for {name change} $resized_for_load {
    puts $summary "  $name [join $change { -> }]"
}
puts $summary "scan_enable_resized [dict size $scan_enable_resized]"
dict for {name change} $scan_enable_resized {
    puts $summary "  $name [join $change { -> }]"
}
puts $summary "delay_cells_for_hold [dict size $delay_swaps]"
puts $summary "clock_slew_buffers [llength $slew_report]"
foreach line $slew_report {
    puts $summary "  $line"
}
puts $summary "port_registers [dict size $port_registers], on output paths [dict size $output_registers]"
puts $summary "port_register_delay_buffers $delay_buffers"
puts $summary "synchronizer_first_stages_moved [llength $riding_first_stages] $riding_first_stages"
foreach line $delay_report {
    puts $summary "  $line"
}
puts $summary [format "partition_latency_ns mean %.3f input %.3f output %.3f" \
    {*}[lmap key {mean input output} {dict get $partition_latency $key}]]
puts $summary "partition_clock_pins"
foreach line $partition_pin_report {
    puts $summary "  $line"
}
puts $summary "facing_registers [dict size $facing_targets], already late $facing_late, capped as port registers $facing_capped"
foreach line $facing_report {
    puts $summary "  $line"
}
puts $summary "eco_diodes $eco_diodes"
puts $summary "new_or_resized_cells $moved"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_nets_within_margin $margin_nets"
puts $summary "misses $misses"
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "ECO route left $markers markers and $antenna_nets antenna nets"
}
