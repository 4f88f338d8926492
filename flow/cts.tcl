# Clock tree: the tree below the root gate, SRAM clocks on the register
# tree, then electrical, setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_corners_input
read_constraints $::env(SDC_DIR)/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# The port diodes stay where placement put them, beside their gates and
# pins, through every later legalization.
foreach inst [[block] getInsts] {
    if {[string match port_diode_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# The placement's crossing buffers come off the clock nets first, so that
# the tree is built over the true sinks.
set unbuffered [tree_unbuffer]

# SRAM clock pins come off the clock nets here and are hung on the
# register tree once it is built, each at its own target arrival.
set sram_clock_pins {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# The tree: flow/clock_tree.tcl builds each clock gate's tree, one for the
# registers on the root gate's output, and the trunk from the root gate to
# the gates, with as many levels under every gate as the largest needs.
set tree_buffer_count 0
set tree_padding_count 0
set tree_column_edges [tree_columns]
set tree_keepout $macro_halo
set clock_net [[[block] findBTerm $clock_port] getNet]
set root_gate ""
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq ""} {
    error "no clock gate on $clock_port"
}
set root_net [[$root_gate findITerm GCLK] getNet]
set gates [clock_gates $clock_gate_master]
dict unset gates [$root_gate getName]
set levels 0
dict for {name net} $gates {
    set levels [expr {max($levels, [tree_levels [llength [tree_sinks $net]]])}]
}

# The root gate's own registers hang on a buffer that stands where a gate
# would, so that they get the gated trees' levels.
set root_registers {}
set trunk_sinks {}
foreach iterm [tree_sinks $root_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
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
[$stand_in findITerm A] connect $root_net
lappend trunk_sinks [$stand_in findITerm A]

set groups {}
set tree_buffers 0
dict for {name net} $gates {
    set registers [tree_sinks $net]
    lassign [tree_build $net $registers $levels] built head
    incr tree_buffers $built
    lappend groups [dict create name $name head [list $head] registers $registers]
}
lassign [tree_build $stand_in_net $root_registers $levels] built head
incr tree_buffers [expr {$built + 1}]
lappend groups [dict create name root_registers head [list $head] registers $root_registers]
lassign [tree_build $root_net $trunk_sinks [tree_levels [llength $trunk_sinks]]] built head
incr tree_buffers $built

# The reset synchronizer's two flops, on the ungated clock beside the pin,
# are brought to the registers' arrival by padding alone.
set synchronizer {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root_gate} {
        lappend synchronizer $iterm
    }
}
lappend groups [dict create name synchronizer head $synchronizer registers $synchronizer]
global_connect
detailed_placement

# Nets of the tree that a clock net feeds through buffers and padding alone
proc tree_nets {name} {
    set found {}
    set queue [list [[block] findNet $name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc loads {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# Mean clock arrival at the slow corner, midway between early and late
proc slow_arrival {pins} {
    sta::worst_slack -max
    set sum 0.0
    foreach pin $pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise]
        set sum [expr {$sum + [dict get $arrivals clk slow]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the flops joined straight to a macro's signal pins
proc sram_register_clocks {inst} {
    global macro_clock_pins
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" ||
            [[$iterm getMTerm] getName] in $macro_clock_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
                dict set found "[$cell getName]/CLK" 1
            }
        }
    }
    return [dict keys $found]
}

# The wires from clock gates to their buffers in the band are long, and a
# crossing buffer at the band's top can stand far from a gate that feeds
# it (800 um from a prefetch slot's gate, 313 fF at sign-off's slow
# corner), so the clock nets are repaired after the crossings.
detailed_placement
set crossing_buffers [buffer_crossings sg13g2_buf_4 [lindex $cts_buffers end]]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length
global_connect
detailed_placement

# Padding to the latest group's mean, in up to six passes
set_propagated_clock [all_clocks]
lassign [tree_balance $groups $tree_tolerance 6] group_means padding_cells
global_connect
detailed_placement

# Each SRAM gets a buffer beside its clock pins, fed from the net of its
# old clock's tree whose arrival, with the buffer, leads the SRAM's own
# registers by the set lead. A lead shortens the read path and eases the
# SRAM's input hold, whose slow-corner hold time is about 1 ns, at the cost
# of input setup, which has several ns to spare. Distance counts 1 ps a um.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
set tree {}
foreach entry $sram_clock_pins {
    set name [lindex $entry 1]
    if {![dict exists $tree $name]} {
        dict set tree $name [tree_nets $name]
    }
}
foreach inst [macro_insts] {
    set pins {}
    set old_net ""
    set x 0
    set y 0
    foreach entry $sram_clock_pins {
        lassign $entry iterm name
        if {[$iterm getInst] eq $inst} {
            lappend pins $iterm
            set old_net $name
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $pins]} {
        continue
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set target [expr {[slow_arrival [sram_register_clocks $inst]] - $sram_clock_lead * 1e-9}]
    set best ""
    set best_cost 0
    foreach net [dict get $tree $old_net] {
        if {[loads $net] >= 8} {
            continue
        }
        set driver [driver_of $net]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set arrival [slow_arrival [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        set cost [expr {abs($arrival + $sram_clock_buffer_delay * 1e-9 - $target) + $distance * 1e-12}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_note [format "%.0f um away, %.3f ns, target %.3f ns" $distance \
                [expr {$arrival * 1e9}] [expr {$target * 1e9}]]
        }
    }
    if {$best eq ""} {
        error "no net of the $old_net tree can feed [$inst getName]"
    }
    set index [llength $sram_buffers]
    set buffer [odb::dbInst_create [block] $sram_buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create [block] sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }

    # beside the pins, just outside the halo
    set box [$inst getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set place_x [expr {[$box xMax] + [dbu $macro_halo]}]
    } else {
        set place_x [expr {[$box xMin] - [dbu $macro_halo] - [$sram_buffer_master getWidth]}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list [$inst getName] [$best getName] $best_note]
}
detailed_placement
check_placement -verbose

# No clock net may pass Liberty's fanout limit, which the repairs leave
# alone on clock nets.
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [tree_sinks $net]] > $tree_fanout} {
        error "clock net [$net getName] has [llength [tree_sinks $net]] loads, over $tree_fanout"
    }
}

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/func.sdc

estimate_parasitics -placement
set tree_figures [report_corner_timing $stage_dir/timing_tree.rpt]
repair_stage_timing
detailed_placement

# Repair adds nets that cross the band too. Their buffers lengthen paths
# that repair has just closed, so timing is repaired once more after them.
set late_crossings [buffer_crossings sg13g2_buf_4 [lindex $cts_buffers end]]
incr crossing_buffers $late_crossings
detailed_placement
if {$late_crossings} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $clock_wire_length
    global_connect
    detailed_placement
    estimate_parasitics -placement
    repair_stage_timing
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
set repaired_figures [report_corner_timing $stage_dir/timing.rpt]
sta::redirect_file_begin $stage_dir/clock.rpt
report_clock_skew -setup
report_clock_skew -hold
foreach entry $sram_buffers {
    lassign $entry sram net note
    puts "$sram clocked from $net ($note)"
}
sta::redirect_file_end

# the tree by gate level, after the repairs
set clock_tree_cells [tree_report $stage_dir/tree.rpt $groups]

# summary
set hold_buffers 0
set clock_buffers 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
        incr hold_buffers
    }
    if {[string match clkbuf* $name] || [string match sram_clock_buffer* $name]} {
        incr clock_buffers
    }
}
set summary [open $stage_dir/summary.rpt w]
write_corner_figures $summary "after the tree" $tree_figures
write_corner_figures $summary "after repair" $repaired_figures
puts $summary "clock_buffers $clock_buffers"
puts $summary "crossing_buffers $crossing_buffers"
puts $summary "clock_tree_cells $clock_tree_cells"
puts $summary "placement_clock_buffers_removed $unbuffered"
puts $summary "tree_buffers $tree_buffers"
puts $summary "tree_levels_below_gates [expr {$levels + 1}]"
puts $summary "padding_cells $padding_cells"
puts $summary "hold_buffers $hold_buffers"
close $summary
puts [exec cat $stage_dir/summary.rpt $stage_dir/clock.rpt $stage_dir/tree.rpt]

write_stage $top
