# Top clock tree: flow/clock_tree.tcl clocks the registers and clock gates,
# then each SRAM and partition clock pin is tapped onto the tree at its
# target arrival, and setup is repaired at the slow corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
source $::env(FLOW_DIR)/synchronizer_pairs.tcl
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

# The tree (flow/clock_tree.tcl, as in the partition): each clock gate's
# registers and each test clock mux's registers get a tree of the levels
# that their number needs, the clock's own registers one behind a buffer
# that stands where a gate would, and the trunk from the clock port reaches
# the gates, the muxes and that buffer; padding then brings the groups
# together. The top's 174 gates hold 5 to over 512 registers, and with
# every tree as deep as the largest the small ones took chains of single
# buffers: 1,365 tree buffers and 299 padding cells on henan_rx-place-15.
# In release 1.1 the tree builder's H-tree and a balancing pass took 2,424
# cells besides the gates.
source $::env(FLOW_DIR)/clock_tree.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set tree_buffer_count 0
set tree_padding_count 0
set tree_column_edges {}
set tree_keepout [expr {max($macro_halo_x, $macro_halo_y)}]
set gates [clock_gates $clock_gate_master]
set levels 0
dict for {name net} $gates {
    set levels [expr {max($levels, [tree_levels [llength [tree_sinks $net]]])}]
}
set groups {}
set tree_buffers 0
# Gates behind the test clock muxes take apb_pclk or jtag_tck in function
# mode: their trees are built alike but not padded towards clk's registers.
dict for {name net} $gates {
    set registers [tree_sinks $net]
    set on_clock [expr {[[[[block] findInst $name] findITerm CLK] getNet] eq $clock_net}]
    lassign [tree_build $net $registers [tree_levels [llength $registers]]] built head
    incr tree_buffers $built
    if {$on_clock} {
        lappend groups [dict create name $name head [list $head] registers $registers]
    }
}
# The test clock muxes pass apb_pclk and jtag_tck in function mode, so their
# registers are not padded towards clk's.
foreach inst [[block] getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [tree_sinks $net]] > 1} {
        incr tree_buffers [lindex [tree_build $net [tree_sinks $net] $levels] 0]
    }
}
set root_registers {}
set trunk_sinks {}
foreach iterm [tree_sinks $clock_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $clock_gate_master || ![$master isSequential]} {
        lappend trunk_sinks $iterm
    } else {
        lappend root_registers $iterm
    }
}
set points {}
foreach iterm $root_registers {
    lappend points [list {*}[tree_point $iterm] $iterm]
}
lassign [tree_buffer {*}[tree_centre $points]] stand_in stand_in_net
$stand_in swapMaster [[ord::get_db] findMaster $tree_gate_stand_in]
foreach iterm $root_registers {
    $iterm disconnect
    $iterm connect $stand_in_net
}
[$stand_in findITerm A] connect $clock_net
lappend trunk_sinks [$stand_in findITerm A]
lassign [tree_build $stand_in_net $root_registers $levels] built head
incr tree_buffers [expr {$built + 1}]
lappend groups [dict create name root_registers head [list $head] registers $root_registers]
incr tree_buffers [lindex [tree_build $clock_net $trunk_sinks [tree_levels [llength $trunk_sinks]]] 0]
global_connect
detailed_placement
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
# (the net's own arrival, 0.5 ps a micron to the tap and one buffer), and
# delay stages ahead of it make up the rest.
proc tap {name iterms target tree} {
    global clock_tap_buffer
    lassign [centre_of $iterms] x y
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_tap_buffer] clock_tap_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set net [odb::dbNet_create [block] clock_tap_net_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    tap_feed $name $iterms $target $tree
    return [tap_stages $name $iterms $target]
}

proc tap_feed {name iterms target tree} {
    global clock_tap_reach clock_tap_tries
    lassign [centre_of $iterms] x y
    set probe [[lindex $iterms 0] getName]
    set input [[[block] findInst clock_tap_$name] findITerm A]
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
    estimate_parasitics -placement
}

# Delay stages come off a tap whose pins are late and go on one whose pins
# are early, while each brings the pins nearer the target.
proc tap_stages {name iterms target} {
    global clock_tap_buffer
    lassign [centre_of $iterms] x y
    set probe [[lindex $iterms 0] getName]
    set input [[[block] findInst clock_tap_$name] findITerm A]
    set reached [arrival $probe]
    while {$reached > $target + 0.055} {
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL" || ![string match clock_tap_${name}_delay_* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set downstream [$input getNet]
        $input connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $downstream
        estimate_parasitics -placement
        set reached [arrival $probe]
    }
    set stage 0
    set added 0
    while {$reached < $target - 0.055 && $added < 12} {
        while {[[block] findInst clock_tap_${name}_delay_$stage] ne "NULL"} {
            incr stage
        }
        set buffer [buffer_ahead [list $input] $clock_tap_buffer $x $y clock_tap_${name}_delay_$stage]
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
        incr added
    }
    return $reached
}

# The net that feeds a tap, through its delay stages, and their count
proc tap_source {name} {
    set net [[[[block] findInst clock_tap_$name] findITerm A] getNet]
    set stages 0
    while {[driver_of $net] ne "NULL" &&
           [string match clock_tap_${name}_delay_* [[[driver_of $net] getInst] getName]]} {
        set net [[[[driver_of $net] getInst] findITerm A] getNet]
        incr stages
    }
    return [list [$net getName] $stages]
}

# Padding shared by branches. The trunk reaches the 174 gates at times
# that differ with their distance from the clock port, and padding each
# group on its own took 368 cells on henan_rx-place-15. A net below which
# every group comes early gets the delay that they all need at its head,
# once for all of them, from the root down to each group's own net. The
# target is the latest group's mean before any padding, held through up to
# four passes, since a cell's delay differs from its nominal one; a target
# taken afresh each pass rose with every cell that came out longer.
proc driver_input {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc group_means {groups} {
    estimate_parasitics -placement
    set means {}
    foreach group $groups {
        lappend means [tree_mean_arrival [dict get $group registers]]
    }
    return $means
}

proc shared_padding {groups root target} {
    global tree_padding tree_tolerance
    set means [group_means $groups]
    # the least lead of the groups below each net, and each net's nets below
    set lead {}
    set below {}
    foreach group $groups mean $means {
        set gap [expr {$target - $mean}]
        set net [[lindex [dict get $group head] 0] getNet]
        set child ""
        while {$net ne "NULL"} {
            if {![dict exists $lead $net] || [dict get $lead $net] > $gap} {
                dict set lead $net $gap
            }
            if {$child ne ""} {
                dict set below $net $child 1
            }
            if {$net eq $root} {
                break
            }
            set input [driver_input $net]
            if {$input eq ""} {
                break
            }
            set child $net
            set net [$input getNet]
        }
    }
    set added 0
    set pending [list [list $root 0.0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net paid
        set pending [lrange $pending 1 end]
        set gap [expr {[dict get $lead $net] - $paid}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        # A padding cell drives only one pin: on a net of several loads it
        # goes ahead of the net's driver instead. A delay cell driving a
        # trunk net of eight far loads took 1.4 ns more than its nominal
        # delay on henan_rx-place-16.
        if {[llength $loads] > 1} {
            set input [driver_input $net]
            set loads [expr {$input eq "" ? {} : [list $input]}]
        }
        set driver [driver_of $net]
        if {$net ne $root && $driver ne "NULL" && [llength $loads]} {
            set at [tree_free_point {*}[tree_point $driver]]
            while 1 {
                set chosen ""
                foreach {master delay} $tree_padding {
                    if {$gap - $delay >= $tree_tolerance / 2 && $gap > $tree_tolerance} {
                        set chosen $master
                        break
                    }
                }
                if {$chosen eq ""} {
                    break
                }
                set loads [list [tree_padding_cell $chosen $loads]]
                [[lindex $loads 0] getInst] setLocation {*}$at
                set gap [expr {$gap - $delay}]
                set paid [expr {$paid + $delay}]
                incr added
            }
        }
        if {[dict exists $below $net]} {
            foreach child [dict keys [dict get $below $net]] {
                lappend pending [list $child $paid]
            }
        }
    }
    return $added
}
set padding_target [tcl::mathfunc::max {*}[group_means $groups]]
set padding_cells 0
for {set pass 0} {$pass < 4} {incr pass} {
    set added [shared_padding $groups $clock_net $padding_target]
    incr padding_cells $added
    global_connect
    detailed_placement
    if {!$added} {
        break
    }
}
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

# Cells are added ahead of the chain's end until the root's loads come
# later by the amount asked, on a new chain or on the one already there.
proc hold_back {amount} {
    global root_loads clock_balance_buffer clock_hold_back_cell
    set probe [[lindex $root_loads 0] getName]
    set held_from [arrival $probe]
    set chain_end [[block] findInst clock_hold_back_0]
    if {$chain_end eq "NULL"} {
        lassign [[lindex $root_loads 0] getAvgXY] found x y
        set chain_end [buffer_ahead $root_loads $clock_balance_buffer $x $y clock_hold_back_0]
        estimate_parasitics -placement
    }
    lassign [$chain_end getLocation] x y
    set stage 1
    while {[arrival $probe] - $held_from < $amount} {
        while {[[block] findInst clock_hold_back_$stage] ne "NULL"} {
            incr stage
        }
        if {$stage >= 100} {
            error "the hold-back chain reached 100 cells short of $amount ns"
        }
        buffer_ahead [list [$chain_end findITerm A]] $clock_hold_back_cell $x $y clock_hold_back_$stage
        estimate_parasitics -placement
    }
    return [place_hold_back $chain_end $x $y]
}

# All the chain's cells were made at one point, and legalization spread
# them out of order (454 um of hops against 391 um on henan_rx-final-12,
# design review R35). They are set in their order along the row of the
# chain's end, from the clock port's side, one cell width and a site
# apart, and the chain's first gate gets a diode on its input before any
# route: the 1,450 um net that feeds it broke the antenna rule in release
# 1.1's first detailed route, and its repair left it in pieces of Metal5.
proc place_hold_back {chain_end x y} {
    global port_x antenna_cell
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
    set diode [[block] findInst clock_hold_back_diode]
    if {$diode eq "NULL"} {
        set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $antenna_cell] clock_hold_back_diode]
    }
    $diode setLocation {*}[[lindex $chain 0] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [[[lindex $chain 0] findITerm A] getNet]
    global_connect
    detailed_placement
    return [llength $chain]
}

set registers_mean [mean_clock_arrival $clock_port]
set held_by [expr {$trunk_end + $clock_tap_allowance - ($registers_mean - $partition_target_latency)}]
set held_stages 0
if {$held_by > 0} {
    set held_stages [hold_back $held_by]
}
estimate_parasitics -placement
set registers_mean [mean_clock_arrival $clock_port]

foreach {group latency candidates} [list $srams 0.0 $tree $partitions $partition_target_latency $trunk] {
    dict for {name iterms} $group {
        tap [regsub -all {[^A-Za-z0-9]+} $name _] $iterms [expr {$registers_mean - $latency}] $candidates
    }
}
detailed_placement
estimate_parasitics -placement

# No clock net may pass Liberty's fanout limit, which the repairs leave
# alone on clock nets.
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [tree_sinks $net]] > $tree_fanout} {
        error "clock net [$net getName] has [llength [tree_sinks $net]] loads, over $tree_fanout"
    }
}

# Port budgets follow the built tree: the constraints are read again, now
# with reference pins at the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_clock_nets
keeping_synchronizer_pairs {repair_design -slew_margin $repair_margin -cap_margin $repair_margin}
detailed_placement
estimate_parasitics -placement
keeping_synchronizer_pairs {
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
}
detailed_placement

# The repairs move the registers' mean and the pins' arrivals, and on
# henan_rx-cts-11 left the partition pins 0.23 ns after their target, so
# every tap is set again on the repaired tree: its stages first, and its
# feed as well where the pins are still late with none left. Returns the
# partition pins' largest lateness.
proc retune_taps {} {
    global clock_port srams tree partitions partition_target_latency trunk
    estimate_parasitics -placement
    set registers_mean [mean_clock_arrival $clock_port]
    set late 0.0
    foreach {group latency candidates} [list $srams 0.0 $tree $partitions $partition_target_latency $trunk] {
        dict for {name iterms} $group {
            set tap_name [regsub -all {[^A-Za-z0-9]+} $name _]
            set target [expr {$registers_mean - $latency}]
            set reached [tap_stages $tap_name $iterms $target]
            if {$reached > $target + 0.055} {
                tap_feed $tap_name $iterms $target $candidates
                set reached [tap_stages $tap_name $iterms $target]
            }
            if {$latency > 0 && $reached - $target > $late} {
                set late [expr {$reached - $target}]
            }
        }
    }
    detailed_placement
    return $late
}

# A pin that is late even on the trunk's end is met by holding the
# registers back further, since the repairs had made them earlier than the
# chain aimed for; the taps are then set again on the longer chain.
set late [retune_taps]
if {$late > 0.055} {
    set held_stages [hold_back $late]
    set held_by [expr {max($held_by, 0.0) + $late}]
    retune_taps
}
estimate_parasitics -placement
check_placement -verbose

# report
estimate_parasitics -placement
set registers_mean [mean_clock_arrival $clock_port]
set report [open $stage_dir/clock_taps.rpt w]
puts $report [format "registers' mean arrival %.3f ns, partition latency %.3f ns and lead %.3f ns (slow)" \
    $registers_mean $partition_latency $clock_partition_lead]
puts $report [format "%d tree buffers, up to %d levels below the gates, %d padding cells" $tree_buffers \
    [expr {$levels + 1}] $padding_cells]
puts $report [format "partition trunk of %d buffers, its end at %.3f ns; %d cells hold the registers back by %.3f ns" \
    [llength $trunk] $trunk_end $held_stages $held_by]
puts $report [format "%-42s %9s %9s %9s  %s" macro target reached error "fed from + delay stages"]
foreach {group latency} [list $srams 0.0 $partitions $partition_target_latency] {
    dict for {name iterms} $group {
        set target [expr {$registers_mean - $latency}]
        set reached [arrival [[lindex $iterms 0] getName]]
        lassign [tap_source [regsub -all {[^A-Za-z0-9]+} $name _]] fed_from stages
        puts $report [format "%-42s %9.3f %9.3f %+9.3f  %s + %d" $name $target $reached \
            [expr {$reached - $target}] $fed_from $stages]
    }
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

set clock_tree_cells [tree_report $stage_dir/tree.rpt $groups]
set summary [open $stage_dir/summary.rpt w]
puts $summary "clock_tree_cells $clock_tree_cells"
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "registers_mean_arrival_ns %.3f" $registers_mean]
close $summary
puts [exec cat $stage_dir/clock_taps.rpt $stage_dir/summary.rpt $stage_dir/tree.rpt]

write_stage $top
