# Steps that the top's clock tree, route and ECO stages share

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A clock buffer placed at x y (dbu) in front of the given pins, which move
# to its output net. Returns the buffer.
proc clock_buffer_ahead {iterms master_name x y name net_name} {
    set upstream [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create [block] $net_name]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm connect $net
    }
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A cell that an ECO adds on a partition output or an input port gets a
# diode of its own, as the route stage gave the gates there before. The
# diode is placed on the cell, so that legalize_changed puts it beside it.
# Returns the number of diodes.
proc diodes_for_new_cells {masters} {
    global antenna_cell partition
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set nets {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] ne $partition} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }

    set index 0
    set added 0
    set given {}
    foreach net $nets {
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            set key [list [$net getName] [$inst getName]]
            if {[$sink getIoType] ne "INPUT" || [dict exists $masters [$inst getName]] ||
                [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master ||
                [dict exists $given $key]} {
                continue
            }
            dict set given $key 1
            while {[[block] findInst eco_diode_$index] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create [block] $diode_master eco_diode_$index]
            lassign [$inst getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            foreach iterm [$diode getITerms] {
                if {[$iterm getSigType] eq "SIGNAL"} {
                    $iterm connect $net
                }
            }
            incr added
        }
    }
    return $added
}

# OpenROAD applies -ratio_margin to partial ratios alone, and every metal
# rule of the kit is cumulative (ANTENNACUMAREARATIO 200), so the level's
# margin never reached a metal layer. The body runs with the cumulative
# limits lowered by the margin, and the limits are put back after it. The
# margin must also cover the Metal1 of a pin that the router reaches by a
# via: check_antennas leaves it out, since the kit's LEF gives most pins no
# ANTENNAPARTIALMETALAREA, but the kit's deck counts it. On
# henan_rx-final-9 status_done's SCD passed at 198.7 and read 201.1 on the
# deck, 2.4 of it the pin's own Metal1.
proc with_antenna_margin {body} {
    global antenna_margin
    set limits {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule]} {
            set rule [$layer getDefaultAntennaRule]
            dict set limits $rule [$rule getCAR]
            $rule setCAR [expr {[$rule getCAR] * (1.0 - $antenna_margin / 100.0)}]
        }
    }
    catch {uplevel 1 $body} result options
    dict for {rule limit} $limits {
        $rule setCAR $limit
    }
    return -options $options $result
}

# Detailed route, then antenna repair within the margin until the router's
# wires pass, as route_in_detail does at the full limits. Returns the
# markers of the last pass, the rounds, the antenna nets and the nets still
# within the margin of a limit.
proc route_with_antenna_margin {} {
    global stage_dir antenna_cell antenna_margin antenna_route_rounds
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set rounds 0
    while {$rounds < $antenna_route_rounds &&
           [with_antenna_margin {check_antennas -report_file $stage_dir/antenna_$rounds.rpt}]} {
        incr rounds
        with_antenna_margin {repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin}
        check_placement -verbose
        detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    }
    set margin_nets [with_antenna_margin {check_antennas -report_file $stage_dir/antenna_margin.rpt}]
    set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
    return [list [drc_markers $stage_dir/drc.rpt] $rounds $antenna_nets $margin_nets]
}
