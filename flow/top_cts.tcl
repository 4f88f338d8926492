# Top clock tree: the tree builder clocks the registers and clock gates,
# then each SRAM and partition clock pin is tapped onto the tree at its
# target arrival, and setup is repaired at the slow corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
read_libs
read_liberty $::env(PARTITION_VIEWS)/${partition}_slow.lib
read_db $::env(INPUT)
source $platform/setRC.tcl
read_constraints $::env(SDC_FILE)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The tree builder would put the SRAMs and partitions on a macro tree of
# their own, balanced against the registers by the views' clock tree path
# arcs. Their clock pins are taken off the clock net instead and tapped
# onto the register tree once it is built.
set clock_net [[[block] findBTerm $clock_port] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_clock_pins [$inst getName] $iterm
        $iterm disconnect
    }
}

# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters
# take 8 sinks at most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the clock's tree: the clock net and those of the tree buffers
# below it, each with a flag that is set below a clock gate
proc tree_nets {root} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gated
        set pending [lrange $pending 1 end]
        lappend found [list $net $gated]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            switch -glob -- [[$inst getMaster] getName] {
                sg13g2_buf_* - sg13g2_dlygate* {
                    set output [$inst findITerm X]
                    set below $gated
                }
                sg13g2_slgcp_* {
                    if {[[$iterm getMTerm] getName] ne "CLK"} {
                        continue
                    }
                    set output [$inst findITerm GCLK]
                    set below 1
                }
                default {
                    continue
                }
            }
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $below]
            }
        }
    }
    return $found
}

proc loads_of {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock's arrival at a pin at this corner, midway between early and late
proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc buffer_ahead {iterms master_name x y name} {
    set inst [clock_buffer_ahead $iterms $master_name $x $y $name ${name}_net]
    $inst setSourceType TIMING
    return $inst
}

# A tap is a buffer beside the pins. Its input goes to the tree net that
# brings the pins nearest the target, tried in the order of an estimate
# (the net's own arrival, 0.5 ps a micron to the tap and one buffer).
proc tap {name iterms target tree} {
    global clock_tap_buffer clock_tap_reach clock_tap_tries
    set master [[ord::get_db] findMaster $clock_tap_buffer]
    lassign [centre_of $iterms] x y
    set inst [odb::dbInst_create [block] $master clock_tap_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set net [odb::dbNet_create [block] clock_tap_net_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    set probe [[lindex $iterms 0] getName]
    set input [$inst findITerm A]

    set ranked {}
    foreach candidate $tree {
        set driver [driver_of $candidate]
        if {$driver eq "NULL" || [loads_of $candidate] >= 8} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance > $clock_tap_reach} {
            continue
        }
        set estimate [expr {[arrival [$driver getName]] + 0.0005 * $distance + 0.15}]
        lappend ranked [list [expr {abs($estimate - $target)}] $candidate]
    }
    if {![llength $ranked]} {
        error "no tree net within $clock_tap_reach um of $name"
    }
    set best {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_tap_tries - 1}]] {
        set candidate [lindex $entry 1]
        $input connect $candidate
        estimate_parasitics -placement
        set reached [arrival $probe]
        if {![llength $best] || abs($reached - $target) < abs([lindex $best 1] - $target)} {
            set best [list $candidate $reached]
        }
        $input disconnect
    }
    $input connect [lindex $best 0]

    # Buffers ahead of the tap while they bring the pins nearer the target
    lassign $best fed_from reached
    set stages 0
    while {$reached < $target - 0.055 && $stages < 12} {
        set buffer [buffer_ahead [list $input] $clock_tap_buffer $x $y clock_tap_${name}_delay_$stages]
        estimate_parasitics -placement
        set later [arrival $probe]
        if {abs($later - $target) >= abs($reached - $target)} {
            set downstream [$input getNet]
            $input connect [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $downstream
            estimate_parasitics -placement
            break
        }
        set reached $later
        incr stages
    }
    return [list [$fed_from getName] $reached $stages]
}

# The builder gave a few gated roots 16 branches, over Liberty's fanout
# limit of 8. Their loads are split by position into groups of 8 at most,
# each behind a buffer of its own.
set split_buffers 0
foreach entry [tree_nets $clock_net] {
    set net [lindex $entry 0]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $iterm]
        }
    }
    if {[llength $loads] <= $clock_cluster_size || [driver_of $net] eq "NULL"} {
        continue
    }
    set groups [expr {int(ceil([llength $loads] / double($clock_cluster_size)))}]
    if {$groups > $clock_cluster_size} {
        error "clock net [$net getName] has [llength $loads] loads"
    }
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group {}
        foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
            lappend group [lindex $load 1]
        }
        lassign [centre_of $group] x y
        buffer_ahead $group $clock_root_buffer $x $y clock_split_$split_buffers
        incr split_buffers
    }
}
estimate_parasitics -placement

# Balance the tree. The builder balances gated branches against free ones
# coarsely: the free leaves came about 1.3 ns ahead of the registers behind
# deep gates. Each net gets a chain of buffers at its head, one for about
# each 0.11 ns by which every register below it comes early, so a delay
# that a whole branch needs is paid once, at the branch.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set children {}
set early {}
set arrivals {}
foreach entry [tree_nets $clock_net] {
    set net [lindex $entry 0]
    dict set children $net {}
    set times {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[dict exists $register_pins [get_full_name [sta::find_pin [$iterm getName]]]]} {
            lappend times [arrival [$iterm getName]]
            continue
        }
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            dict lappend children $net [$output getNet]
        }
    }
    if {[llength $times]} {
        dict set early $net [tcl::mathfunc::max {*}$times]
        lappend arrivals {*}$times
    }
}
set arrivals [lsort -real $arrivals]
set balance_target [lindex $arrivals [expr {int([llength $arrivals] * $clock_balance_percentile / 100.0)}]]

# How early the latest register below each net comes
proc lead_of {net} {
    global children early balance_target lead
    set found [expr {[dict exists $early $net] ? $balance_target - [dict get $early $net] : 1e9}]
    foreach child [dict get $children $net] {
        if {[dict exists $children $child]} {
            set found [expr {min($found, [lead_of $child])}]
        }
    }
    dict set lead $net $found
    return $found
}
set lead {}
lead_of $clock_net

proc balance {net paid} {
    global children lead clock_balance_buffer balance_buffers
    set stages [expr {int(floor(([dict get $lead $net] - $paid) / 0.11))}]
    if {$stages > 0 && $stages < 1000} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found x y
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lappend loads $iterm
                }
            }
            for {set stage 0} {$stage < $stages} {incr stage} {
                buffer_ahead $loads $clock_balance_buffer $x $y clock_balance_$balance_buffers
                incr balance_buffers
            }
            set paid [expr {$paid + 0.11 * $stages}]
        }
    }
    foreach child [dict get $children $net] {
        if {[dict exists $children $child]} {
            balance $child $paid
        }
    }
}
set balance_buffers 0
balance $clock_net 0.0
detailed_placement
estimate_parasitics -placement

# Targets at the slow corner. The registers' mean arrival is what the port
# budgets count from. An SRAM's clock pin meets it; a partition's pin
# comes earlier by its registers' own mean latency, from its views.
set tree {}
foreach entry [tree_nets $clock_net] {
    lassign $entry net gated
    if {!$gated} {
        lappend tree $net
    }
}
source $::env(FLOW_DIR)/partition_latency.tcl
set partition_latency [dict get [read_partition_latency $::env(PARTITION_VIEWS)/${partition}_slow.latency] mean]

# On henan_rx-final-12 routing made the top's registers 0.27 ns slower than
# this stage's estimate (6.832 ns here, 7.103 ns at the ECO's first
# extraction) and the partitions' pins on their short trunk 0.09 ns faster
# (1.37 to 1.28 ns). The ECO on the extracted database can only delay a
# pin onto its target, so the pins are tapped at the routed target less a
# margin of 0.1 ns: the lead is 0.1 - 0.27 - 0.09 = -0.26 ns, a tap 0.26 ns
# after this stage's own target (flow/levels/henan_rx.tcl).
set partition_target_latency [expr {$partition_latency + $clock_partition_lead}]
set partitions {}
set srams {}
dict for {name iterms} $macro_clock_pins {
    if {[[[[block] findInst $name] getMaster] getName] eq $partition} {
        dict set partitions $name $iterms
    } else {
        dict set srams $name $iterms
    }
}

# The partitions' own trees are deeper than the top's, so their pins take
# the clock from a trunk of their own, straight from the clock port to the
# middle of their pins, and the registers' tree is held back by a chain
# at its head until the partitions' target lies past the trunk's end.
set all_pins {}
dict for {name iterms} $partitions {
    lappend all_pins {*}$iterms
}
lassign [centre_of $all_pins] trunk_x trunk_y
lassign [lrange [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] end-1 end] port_x port_y
set root_loads {}
foreach iterm [$clock_net getITerms] {
    lappend root_loads $iterm
}
set step [dbu $clock_trunk_step]
set length [expr {abs($trunk_x - $port_x) + abs($trunk_y - $port_y)}]
set stages [expr {max(1, int(ceil(double($length) / $step)))}]
set trunk {}
set feed $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($stage) / $stages * $length}]
    set run_x [expr {abs($trunk_x - $port_x)}]
    if {$along <= $run_x} {
        set x [expr {$port_x + ($trunk_x > $port_x ? 1 : -1) * int($along)}]
        set y $port_y
    } else {
        set x $trunk_x
        set y [expr {$port_y + ($trunk_y > $port_y ? 1 : -1) * int($along - $run_x)}]
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_root_buffer] clock_trunk_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set net [odb::dbNet_create [block] clock_trunk_net_$stage]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    lappend trunk $net
    set feed $net
}
estimate_parasitics -placement
set trunk_end [arrival [[driver_of [lindex $trunk end]] getName]]

# The chain is of delay cells, with one clock buffer at its end to drive
# the root's loads, so that the registers' arrival scales from the slow to
# the fast corner as the partitions' does. Their trunks and trees take
# about 2.45 times as long at the slow corner as at the fast one, and a
# chain of lightly loaded clock buffers 2.30 (henan_rx-final-8, where 31
# sg13g2_buf_8 held the registers back by 3.15 ns): every register that
# faces a partition was lined up with it at the slow corner and came about
# 0.13 ns after it at the fast one. Cells are added until the root's loads
# are held back by the whole amount. sg13g2_dlygate4sd1_1's ratio is 2.44
# to 2.48 in the Liberty tables at 5 to 100 fF.
set clock_hold_back_cell sg13g2_dlygate4sd1_1
set registers_mean [mean_clock_arrival $clock_port]
set hold_back [expr {$trunk_end + $clock_tap_allowance - ($registers_mean - $partition_target_latency)}]
set held_stages 0
if {$hold_back > 0} {
    set probe [[lindex $root_loads 0] getName]
    set held_from [arrival $probe]
    lassign [[lindex $root_loads 0] getAvgXY] found x y
    set chain_end [buffer_ahead $root_loads $clock_balance_buffer $x $y clock_hold_back_0]
    set held_stages 1
    estimate_parasitics -placement
    while {[arrival $probe] - $held_from < $hold_back} {
        if {$held_stages >= 100} {
            error "the hold-back chain reached 100 cells short of $hold_back ns"
        }
        buffer_ahead [list [$chain_end findITerm A]] $clock_hold_back_cell $x $y clock_hold_back_$held_stages
        incr held_stages
        estimate_parasitics -placement
    }

    # All the chain's cells were made at one point, and legalization spread
    # them out of order (454 um of hops against 391 um on henan_rx-final-12,
    # design review R35). They are set in their order along the row of the
    # chain's end, from the clock port's side, one cell width and a site
    # apart, and the chain's first gate gets a diode on its input before
    # any route: the 1,450 um net that feeds it broke the antenna rule in
    # release 1.1's first detailed route, and its repair left it in pieces
    # of Metal5.
    set chain {}
    set net [[$chain_end findITerm A] getNet]
    while {[driver_of $net] ne "NULL" &&
           [string match clock_hold_back_* [[[driver_of $net] getInst] getName]]} {
        set cell [[driver_of $net] getInst]
        set chain [linsert $chain 0 $cell]
        set net [[$cell findITerm A] getNet]
    }
    lappend chain $chain_end
    set site [[lindex [[block] getRows] 0] getSite]
    set toward [expr {$port_x < $x ? -1 : 1}]
    set at $x
    foreach cell [lreverse $chain] {
        set width [[$cell getMaster] getWidth]
        if {$toward < 0} {
            set at [expr {$at - $width - [$site getWidth]}]
        }
        $cell setLocation $at $y
        if {$toward > 0} {
            set at [expr {$at + $width + [$site getWidth]}]
        }
    }
    set first_gate [[lindex $chain 0] findITerm A]
    set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $antenna_cell] clock_hold_back_diode]
    $diode setLocation {*}[[lindex $chain 0] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$first_gate getNet]
    global_connect
    detailed_placement
}
estimate_parasitics -placement
set registers_mean [mean_clock_arrival $clock_port]

set tap_report {}
foreach {group latency candidates} [list $srams 0.0 $tree $partitions $partition_target_latency $trunk] {
    dict for {name iterms} $group {
        set tap_name [regsub -all {[^A-Za-z0-9]+} $name _]
        lassign [tap $tap_name $iterms [expr {$registers_mean - $latency}] $candidates] fed_from reached stages
        lappend tap_report [list $name $latency "$fed_from + $stages" [[lindex $iterms 0] getName]]
    }
}
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree: the constraints are read again, now
# with reference pins at the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
set registers_mean [mean_clock_arrival $clock_port]
set report [open $stage_dir/clock_taps.rpt w]
puts $report [format "registers' mean arrival %.3f ns, partition latency %.3f ns and lead %.3f ns (slow)" \
    $registers_mean $partition_latency $clock_partition_lead]
puts $report [format "%d buffers split nets over the fanout limit" $split_buffers]
puts $report [format "%d balance buffers towards %.3f ns" $balance_buffers $balance_target]
puts $report [format "partition trunk of %d buffers, its end at %.3f ns; %d cells hold the registers back by %.3f ns" \
    [llength $trunk] $trunk_end $held_stages $hold_back]
puts $report [format "%-42s %9s %9s %9s  %s" macro target reached error "fed from + delay stages"]
foreach entry $tap_report {
    lassign $entry name latency fed_from pin
    set target [expr {$registers_mean - $latency}]
    set reached [arrival $pin]
    puts $report [format "%-42s %9.3f %9.3f %+9.3f  %s" $name $target $reached \
        [expr {$reached - $target}] $fed_from]
}
close $report

sta::redirect_file_begin $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
sta::redirect_file_end

set summary [open $stage_dir/summary.rpt w]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "registers_mean_arrival_ns %.3f" $registers_mean]
close $summary
puts [exec cat $stage_dir/clock_taps.rpt $stage_dir/summary.rpt]

write_stage $top
