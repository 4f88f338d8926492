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

# The way back from a scan input (a flop's SCD or an output port) through
# buffers to the flop or input port that feeds it. Returns {source entry
# first_net}: source is the feeding flop, or the port's name, entry is the
# terminal on first_net that starts the way to the scan input, and
# first_net is the net that the source drives, or the one behind the
# input port's own buffer. Returns an empty list where other logic or a
# tie cell feeds the scan input.
proc scan_source {net entry} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        if {[is_port $driver]} {
            return [list [$driver getName] $entry $net]
        }
        set cell [$driver getInst]
        if {[$cell findITerm SCD] ne "NULL" && [$driver getMTerm] eq [[$cell getMaster] findMTerm Q]} {
            return [list $cell $entry $net]
        }
        set pass [scan_pass_pin $cell]
        if {$pass eq ""} {
            return {}
        }
        set upstream [[$cell findITerm $pass] getNet]
        set upstream_driver [net_driver $upstream]
        if {$upstream_driver ne "" && [is_port $upstream_driver] &&
            [string match scan_in* [$upstream_driver getName]]} {
            return [list [$upstream_driver getName] $entry $net]
        }
        set entry [$cell findITerm $pass]
        set net $upstream
    }
    error "scan path at [$net getName] is longer than 64 buffers"
}

# Chain k's flops from scan_in[k] to scan_out[k], each with its way back
# to its source: a list of {flop entry first_net}.
proc scan_chain {k} {
    set successor {}
    foreach inst [[block] getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
            continue
        }
        set found [scan_source [$scd getNet] $scd]
        if {![llength $found]} {
            continue
        }
        lassign $found source entry first_net
        if {[string match "scan_in*" $source] && $source ne "scan_in\[$k\]"} {
            continue
        }
        dict set successor $source [list $inst $entry $first_net]
    }
    set chain {}
    set at "scan_in\[$k\]"
    while {[dict exists $successor $at]} {
        set step [dict get $successor $at]
        lappend chain $step
        set at [lindex $step 0]
        if {[llength $chain] > 100000} {
            error "scan chain $k does not end"
        }
    }
    return $chain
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
    for {set k 0} {$k < $count} {incr k} {
        set chain [scan_chain $k]
        if {![llength $chain]} {
            error "scan_in\[$k\] leads to no scan flop"
        }
        set previous_falling 1
        foreach step $chain {
            set flop [lindex $step 0]
            set falling [falling_edge_flop $flop]
            set scd [$flop findITerm SCD]
            set scan_net [$scd getNet]
            set driver [net_driver $scan_net]
            set latched [expr {$driver ne "" && ![is_port $driver] &&
                [regexp {^sg13g2_dll} [[[$driver getInst] getMaster] getName]]}]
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
