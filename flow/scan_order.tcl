# Lockup latches ahead of falling-edge scan flops
#
# Stitching puts falling-edge flops (a rising-edge scan flop behind a clock
# inverter) among the rising-edge ones. There a falling-edge flop takes its
# predecessor's bit half a cycle after it changes and holds the same bit as
# it from then on, so the chain shifts one bit fewer than it has flops. A
# latch that is open while the flop's clock is high (sg13g2_dllrq_1, its
# GATE_N on the clock ahead of the flop's inverter) holds the predecessor's
# old bit through the rising edge, so the flop takes a bit of its own.

proc is_port {object} {
    return [string match *dbBTerm $object]
}

# The input through which a buffer, delay cell or lockup latch passes the
# scan data on, or an empty string for other cells
proc scan_pass_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return A
    }
    if {[regexp {^sg13g2_dll} $master]} {
        return D
    }
    return ""
}

# The net's driving instance terminal, or its port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Buffers and inverters from a flop's clock pin up to the first other cell
proc clock_path_cells {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} {
            break
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(inv|buf)_} [[$cell getMaster] getName]]} {
            break
        }
        lappend cells $cell
        set net [[$cell findITerm A] getNet]
    }
    return $cells
}

proc clock_inverter {cell} {
    return [regexp {^sg13g2_inv_} [[$cell getMaster] getName]]
}

# A falling-edge flop has an odd number of inverters on that path.
proc falling_edge_flop {inst} {
    set inverters 0
    foreach cell [clock_path_cells $inst] {
        incr inverters [clock_inverter $cell]
    }
    return [expr {$inverters % 2}]
}

# The flop or input port that feeds a scan input, back through buffers,
# delay cells and lockup latches: a flop, a port's name, or an empty string
# where other logic or a tie cell feeds it
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[is_port $driver]} {
            return [$driver getName]
        }
        set cell [$driver getInst]
        if {[$cell findITerm SCD] ne "NULL" && [$driver getMTerm] eq [[$cell getMaster] findMTerm Q]} {
            return $cell
        }
        set pass [scan_pass_pin $cell]
        if {$pass eq ""} {
            return ""
        }
        set net [[$cell findITerm $pass] getNet]
    }
    error "scan path at [$net getName] is longer than 64 buffers"
}

# Chains 0 to count-1, each the list of its flops from scan_in to scan_out
proc scan_chains {count} {
    set successor {}
    foreach inst [[block] getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
            continue
        }
        set source [scan_source [$scd getNet]]
        if {$source ne ""} {
            dict set successor $source $inst
        }
    }
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set chain {}
        set at "scan_in\[$k\]"
        while {[dict exists $successor $at]} {
            set at [dict get $successor $at]
            lappend chain $at
            if {[llength $chain] > 100000} {
                error "scan chain $k does not end"
            }
        }
        if {![llength $chain]} {
            error "scan_in\[$k\] leads to no scan flop"
        }
        lappend chains $chain
    }
    return $chains
}

# The net ahead of the inverter nearest to a falling-edge flop's clock pin
proc inverted_clock_net {inst} {
    foreach cell [clock_path_cells $inst] {
        if {[clock_inverter $cell]} {
            return [[$cell findITerm A] getNet]
        }
    }
    error "no clock inverter ahead of [$inst getName]"
}

proc first_free_index {prefix} {
    set index 0
    while {[[block] findInst $prefix$index] ne "NULL" || [[block] findNet ${prefix}net_$index] ne "NULL"} {
        incr index
    }
    return $index
}

# A latch ahead of each falling-edge flop of chains 0 to count-1 whose
# predecessor is a rising-edge flop, with a tie cell on its reset. Returns
# the latches' names; the nets that changed lose their wires.
proc scan_lockup_latches {count} {
    set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set latches {}
    foreach chain [scan_chains $count] {
        set previous_falling 1
        foreach flop $chain {
            set falling [falling_edge_flop $flop]
            set scd [$flop findITerm SCD]
            set scan_net [$scd getNet]
            set driver [net_driver $scan_net]
            set latched [expr {$driver ne "" && ![is_port $driver] &&
                [scan_pass_pin [$driver getInst]] eq "D"}]
            if {$falling && !$previous_falling && !$latched} {
                set clock_net [inverted_clock_net $flop]
                set index [first_free_index scan_lockup_]
                set latch [odb::dbInst_create [block] $latch_master scan_lockup_$index]
                set tie [odb::dbInst_create [block] $tie_master scan_lockup_tie_$index]
                set latch_net [odb::dbNet_create [block] scan_lockup_net_$index]
                set tie_net [odb::dbNet_create [block] scan_lockup_tie_net_$index]
                $scd disconnect
                $scd connect $latch_net
                [$latch findITerm D] connect $scan_net
                [$latch findITerm Q] connect $latch_net
                [$latch findITerm GATE_N] connect $clock_net
                [$latch findITerm RESET_B] connect $tie_net
                [$tie findITerm L_HI] connect $tie_net
                lassign [$flop getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                foreach net [list $scan_net $clock_net] {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                lappend latches [$latch getName]
            }
            set previous_falling $falling
        }
    }
    return $latches
}

# Synchronizer stages next to each other in their chain
#
# Sign-off's crossings check wants a synchronizer's first stage to feed its
# second stage and nothing else. Stitching by location does not see this:
# on henan_rx-final-8 it put the lockup latch ahead of jtag_tdo after
# u_tap_reset.stage1, whose second stage sat elsewhere in the chain. A
# first stage is a flop named NAME.stage1; its second stage is the one scan
# flop whose D its Q drives, whatever its name (sync_bit's second stage
# takes the name of its output net, such as u_jtag_tap.running_sync). Each
# second stage that does not follow its first is taken out of its place,
# its predecessor then feeding its successor, and put right after the
# first. Returns the second stages moved.

# A net's loads in the chain: scan inputs, lockup latches' data inputs and
# output ports. Functional loads, a reset tree's buffers among them, stay.
proc scan_successors {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($pin eq "SCD" ||
            ($pin eq "D" && [scan_pass_pin $inst] eq "D"))} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc move_load {load net} {
    $load disconnect
    $load connect $net
}

proc synchronizer_stages_together {} {
    set moved {}
    foreach first [[block] getInsts] {
        if {![regexp {\.stage1\$} [$first getName]]} {
            continue
        }
        if {[$first findITerm SCD] eq "NULL"} {
            continue
        }
        set first_q [[$first findITerm Q] getNet]
        set seconds {}
        foreach iterm [$first_q getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $first && [[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
                lappend seconds $inst
            }
        }
        if {[llength $seconds] != 1} {
            puts "synchronizer_stages_together: [$first getName] drives [llength $seconds] scan flops' D; left in place"
            continue
        }
        set second [lindex $seconds 0]
        set second_scd [$second findITerm SCD]
        if {[$second_scd getNet] eq $first_q} {
            continue
        }
        set second_q [[$second findITerm Q] getNet]
        set second_previous [$second_scd getNet]
        set first_next [scan_successors $first_q]
        set second_next [scan_successors $second_q]
        if {![llength $first_next] || ![llength $second_next]} {
            puts "synchronizer_stages_together: [$second getName] or its first stage has no scan successor; left in place"
            continue
        }
        foreach load $second_next {
            move_load $load $second_previous
        }
        move_load $second_scd $first_q
        foreach load $first_next {
            move_load $load $second_q
        }
        lappend moved [$second getName]
    }
    return $moved
}
