# Top antenna stage on the load repair stage's routed database: every gate
# that a partition output drives, and every partition input pin, must
# reach a diode within a short stub
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/tree_steps.tcl
set started [clock seconds]

source $::env(FLOW_DIR)/top_corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}
read_corner_spef $::env(SPEF)

# timing before
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
set figures_before [report_corner_timing $stage_dir/timing_before.rpt]

# The partition's LEF gives each output pin its driver's diffusion, so
# check_antennas credits that diffusion on every layer of the top's wire.
# In the flat layout the driver joins the pin only through the
# partition's upper metals, and the diode that the route stage put beside
# each gate protects it only from the layer on which the router joined it.
# On henan_rx-final-10 hold10512 on dec_dout_data[41] took 168 um of
# Metal2 from u_dec1's pin while its diode joined through a Metal3 jumper,
# and the stricter deck read 334.3 against 200 on Metal2. Here each such
# gate must reach a diode before its wire grows beyond a short stub.
set diode_master [[ord::get_db] findMaster $antenna_cell]

proc partition_fed_gates {} {
    global partition diode_master
    set gates {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] ne $partition} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach sink [$net getITerms] {
                set master [[$sink getInst] getMaster]
                if {[$sink getIoType] eq "INPUT" && ![$master isBlock] && $master ne $diode_master} {
                    lappend gates $sink
                }
            }
        }
    }
    return $gates
}

# The partition's LEF gives each input pin the diffusion of its own port
# diode, but inside the partition that diode can join the port only
# through an upper metal. On henan_rx-final-11 hold3650 in u_dec1 read
# 853.6 against 200 on the stricter deck from Metal4 up on llr_data[31],
# since neither that diode nor the top's, which the router had joined
# through Metal5, is credited below the layer that joins it. A diode on
# the pin's own Metal2 is credited on every layer on which the top's wire
# reaches the gates inside, so each input pin gets the same stub rule as
# the gates above.
proc partition_input_pins {} {
    global partition
    set pins {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] ne $partition} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# A net's routed shapes up to the given routing level, one element a
# segment or a via: bottom level, top level and the box of its centre line
proc wire_elements {net top_level} {
    set elements {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $elements
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        # dbWireDecoder's codes: path starts, points, vias
        switch $opcode {
            0 - 1 - 2 - 3 {
                set level [[$decoder getLayer] getRoutingLevel]
                set last {}
            }
            4 - 5 {
                set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last] && $level <= $top_level} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    lappend elements [list $level $level [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                }
                set last $point
            }
            6 - 7 {
                set upper [[$decoder getLayer] getRoutingLevel]
                if {[llength $last] && max($level, $upper) <= $top_level} {
                    lassign $last x y
                    lappend elements [list [expr {min($level, $upper)}] [expr {max($level, $upper)}] $x $y $x $y]
                }
                set level $upper
            }
        }
    }
    return $elements
}

proc elements_touch {first second} {
    lassign $first bottom_a top_a x1_a y1_a x2_a y2_a
    lassign $second bottom_b top_b x1_b y1_b x2_b y2_b
    return [expr {$bottom_a <= $top_b && $bottom_b <= $top_a &&
                  $x1_a <= $x2_b && $x1_b <= $x2_a && $y1_a <= $y2_b && $y1_b <= $y2_a}]
}

# Lowest routing level of a pin's shapes: Metal1 on the cells, Metal2 on
# the partition
proc pin_level {iterm} {
    global pin_levels
    set mterm [$iterm getMTerm]
    if {![info exists pin_levels($mterm)]} {
        set level 99
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set level [expr {min($level, [$layer getRoutingLevel])}]
                }
            }
        }
        set pin_levels($mterm) $level
    }
    return $pin_levels($mterm)
}

proc element_on_pin {element iterm} {
    lassign $element bottom top x1 y1 x2 y2
    set level [pin_level $iterm]
    set box [$iterm getBBox]
    return [expr {$bottom <= $level && $level <= $top && $x1 <= [$box xMax] && [$box xMin] <= $x2 &&
                  $y1 <= [$box yMax] && [$box yMin] <= $y2}]
}

# The layer from which a diode protects the gate: the wires that the gate
# reaches below it must stay within a stub and must not reach another
# partition pin, whose own metal the abstract does not show. A stub of 20
# um of 0.2 um wire with its via landings comes to less than a quarter of
# the kit's ratio of 200 on the library's smallest gate (0.0975 um2).
# Returns whether that holds, the stub's length (um), the layer's level (0
# for none) and the diodes joined there.
set stub_limit [dbu 20.0]
proc diode_join {gate} {
    global diode_master partition stub_limit
    set net [$gate getNet]
    set elements [wire_elements $net 99]
    set diodes {}
    set partition_pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {$master eq $diode_master} {
            lappend diodes $iterm
        } elseif {[$master getName] eq $partition && $iterm ne $gate} {
            lassign [$iterm getAvgXY] found x y
            set reach [dbu 1.0]
            lappend partition_pins [list [expr {$x - $reach}] [expr {$y - $reach}] \
                [expr {$x + $reach}] [expr {$y + $reach}]]
        }
    }
    set levels [lsort -integer -unique [lmap element $elements {lindex $element 1}]]
    set stub 0
    set at_partition 0
    foreach level $levels {
        set reached {}
        set queue {}
        for {set index 0} {$index < [llength $elements]} {incr index} {
            set element [lindex $elements $index]
            if {[lindex $element 1] <= $level && [element_on_pin $element $gate]} {
                dict set reached $index 1
                lappend queue $index
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue current]
            for {set index 0} {$index < [llength $elements]} {incr index} {
                set element [lindex $elements $index]
                if {[lindex $element 1] <= $level && ![dict exists $reached $index] &&
                    [elements_touch [lindex $elements $current] $element]} {
                    dict set reached $index 1
                    lappend queue $index
                }
            }
        }
        set joined {}
        foreach index [dict keys $reached] {
            foreach diode $diodes {
                if {[element_on_pin [lindex $elements $index] $diode]} {
                    dict set joined [[$diode getInst] getName] 1
                }
            }
        }
        if {[dict size $joined]} {
            set safe [expr {$stub <= $stub_limit && !$at_partition}]
            return [list $safe [um $stub] $level [dict keys $joined]]
        }
        foreach index [dict keys $reached] {
            lassign [lindex $elements $index] bottom top x1 y1 x2 y2
            if {$bottom == $level && $top == $level} {
                incr stub [expr {$x2 - $x1 + $y2 - $y1}]
            }
            foreach box $partition_pins {
                lassign $box left bottom_edge right top_edge
                if {$x1 <= $right && $left <= $x2 && $y1 <= $top_edge && $bottom_edge <= $y2} {
                    set at_partition 1
                }
            }
        }
    }
    return [list 0 [um $stub] 0 {}]
}

proc level_name {level} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
            return [$layer getName]
        }
    }
    return none
}

proc gate_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Rows, and the spans that placed cells take in them
proc row_table {} {
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
    return $rows
}

proc occupied_table {} {
    set occupied {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $occupied
}

proc site_is_free {y x_min x_max} {
    global rows occupied
    if {![dict exists $rows $y]} {
        return ""
    }
    set orient ""
    foreach row [dict get $rows $y] {
        lassign $row row_min row_max row_orient site
        if {$x_min >= $row_min && $x_max <= $row_max && ($x_min - $row_min) % $site == 0} {
            set orient $row_orient
        }
    }
    if {$orient eq "" || ![dict exists $occupied $y]} {
        return $orient
    }
    foreach span [dict get $occupied $y] {
        lassign $span used_min used_max
        if {$x_min < $used_max && $used_min < $x_max} {
            return ""
        }
    }
    return $orient
}

# A free place for a diode whose pin lies on the gate pin's Metal2 track,
# in the nearest row, on the side of the partition pin where two are as
# near, so that the router meets the diode on its way to the gate. The
# rows by the partition edges are full of hold cells, so the search goes
# up to 8 rows each way, and to 6 um off the track where no site on it is
# free. By a partition's pin rows the diodes and port flops of its
# neighbours fill every site within 6 um, so a partition pin's search goes
# on to 20 um, where the router reaches the diode by a Metal3 jog from a
# short Metal2 stub.
#
# Between u_dec1 and u_dec3 the llr_data pins found no free site within
# 20 um in 8 rows (28 of the 33 pins left exposed on henan_rx-final-11),
# so a partition pin's last try goes to 40 um along the 4 rows nearest
# its edge. Within 4 rows the Metal2 stub stays under the 20 um rule
# however long the Metal3 jog, and on henan_rx-final-11 the diodes that
# this stage had put 21 to 47 um from their pins were joined within the
# stub in 18 of 21 cases (none of the 2 beyond 50 um). Returns x y
# orient, or nothing.
proc diode_site {gate driver_y tried} {
    global diode_master rows
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set pin_offset [expr {$width / 2}]
    lassign [$gate getAvgXY] found pin_x pin_y
    set gate_row [[[$gate getInst] getBBox] yMin]
    set reaches [list [list [dbu 1.44] 8] [list [dbu 6.0] 8]]
    if {[[[$gate getInst] getMaster] isBlock]} {
        set gate_row [nearest_row $pin_y]
        lappend reaches [list [dbu 12.0] 8] [list [dbu 20.0] 8] [list [dbu 40.0] 4]
    }
    set toward [expr {$driver_y > $pin_y ? 1 : -1}]
    foreach tier $reaches {
        lassign $tier reach row_reach
        set best {}
        set best_score 0
        for {set count -$row_reach} {$count <= $row_reach} {incr count} {
            set y [expr {$gate_row + $count * $height}]
            if {![dict exists $rows $y]} {
                continue
            }
            set rank [expr {2 * abs($count) + ($count * $toward > 0 ? 0 : 1)}]
            foreach row [dict get $rows $y] {
                lassign $row row_min row_max row_orient site
                set first [expr {($pin_x - $pin_offset - $row_min) / $site}]
                set steps [expr {$reach / $site + 1}]
                for {set step -$steps} {$step <= $steps} {incr step} {
                    set x [expr {$row_min + ($first + $step) * $site}]
                    set offset [expr {abs($x + $pin_offset - $pin_x)}]
                    if {$offset > $reach || [list $x $y] in $tried} {
                        continue
                    }
                    set orient [site_is_free $y $x [expr {$x + $width}]]
                    if {$orient eq ""} {
                        continue
                    }
                    set score [expr {$rank * $height / 2 + $offset}]
                    if {![llength $best] || $score < $best_score} {
                        set best [list $x $y $orient]
                        set best_score $score
                    }
                }
            }
        }
        if {[llength $best]} {
            return $best
        }
    }
    return {}
}

# The row nearest a partition pin, outside the partition
proc nearest_row {y} {
    global rows diode_master
    set half [expr {[$diode_master getHeight] / 2}]
    set nearest {}
    foreach row_y [dict keys $rows] {
        if {![llength $nearest] || abs($row_y + $half - $y) < abs($nearest + $half - $y)} {
            set nearest $row_y
        }
    }
    return $nearest
}

# Where no site is free, a tie cell within 20 um of a partition pin's
# track and 8 rows of its edge gives up its place to the diode. Among the
# hold buffers and diodes by the llr_data pins between u_dec1 and u_dec3
# stand the tie cells of the nearby flops, and a tie cell carries no
# timing and joins no partition pin. It goes to the nearest free site
# within 8 rows and 40 um, and its net is routed again. Returns the tie
# cell, or nothing.
proc free_site {gate} {
    global diode_master rows occupied
    set height [$diode_master getHeight]
    set half_width [expr {[$diode_master getWidth] / 2}]
    lassign [$gate getAvgXY] found pin_x pin_y
    set gate_row [nearest_row $pin_y]
    set candidates {}
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set count [expr {([$box yMin] - $gate_row) / $height}]
        set offset [expr {max(0, max([$box xMin] + $half_width - $pin_x, $pin_x - [$box xMax] + $half_width))}]
        if {abs($count) <= 8 && ([$box yMin] - $gate_row) % $height == 0 && $offset <= [dbu 20.0]} {
            lappend candidates [list [expr {abs($count) * $height / 2 + $offset}] $inst]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set tie [lindex $candidate 1]
        set box [$tie getBBox]
        set width [$box getDX]
        set best {}
        set best_distance 0
        for {set count -8} {$count <= 8} {incr count} {
            set y [expr {[$box yMin] + $count * $height}]
            if {![dict exists $rows $y]} {
                continue
            }
            foreach row [dict get $rows $y] {
                lassign $row row_min row_max row_orient site
                set first [expr {([$box xMin] - $row_min) / $site}]
                set steps [expr {[dbu 40.0] / $site}]
                for {set step -$steps} {$step <= $steps} {incr step} {
                    set x [expr {$row_min + ($first + $step) * $site}]
                    set orient [site_is_free $y $x [expr {$x + $width}]]
                    if {$orient eq ""} {
                        continue
                    }
                    set distance [expr {abs($x - [$box xMin]) + abs($count) * $height}]
                    if {![llength $best] || $distance < $best_distance} {
                        set best [list $x $y $orient]
                        set best_distance $distance
                    }
                }
            }
        }
        if {![llength $best]} {
            continue
        }
        lassign $best x y orient
        set old_y [$box yMin]
        dict set occupied $old_y [lsearch -all -inline -not -exact [dict get $occupied $old_y] \
            [list [$box xMin] [$box xMax]]]
        $tie setOrient $orient
        $tie setLocation $x $y
        claim_site $y $x [expr {$x + $width}]
        return $tie
    }
    return {}
}

proc claim_site {y x_min x_max} {
    global occupied
    dict lappend occupied $y [list $x_min $x_max]
}

proc driver_y {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lassign [$iterm getAvgXY] found x y
            return $y
        }
    }
    return 0
}

# Each exposed gate or partition input pin takes the nearest diode of its
# net that no other one relies on, or a new one, at a free site on its
# Metal2 track. The net's wires are routed again.
set fed_gates [partition_fed_gates]
set input_pins [partition_input_pins]
set gates [concat $fed_gates $input_pins]
set gate_by_name {}
set gates_by_net {}
foreach gate $gates {
    dict set gate_by_name [gate_name $gate] $gate
    dict lappend gates_by_net [[$gate getNet] getName] $gate
}
set exposure_before {}
set exposed {}
set relied_on {}
foreach gate $gates {
    lassign [diode_join $gate] safe stub level joined
    dict set exposure_before [gate_name $gate] [list $stub $level]
    if {$safe} {
        foreach name $joined {
            dict lappend relied_on $name [gate_name $gate]
        }
    } else {
        lappend exposed $gate
    }
}
set exposed_before [llength $exposed]
set input_pins_exposed_before [llength [lmap gate $exposed {
    if {$gate ni $input_pins} {
        continue
    }
    set gate
}]]

proc exposed_among {candidates} {
    return [lmap gate $candidates {
        if {[lindex [diode_join $gate] 0]} {
            continue
        }
        set gate
    }]
}

# A net's partition input pins and partition-fed gates are checked again
# as soon as the net has been routed again, and any that the new wires
# left exposed are repaired in a further pass of the same round. On
# henan_rx-final-11 the rerouting of llr_data[31] for u_dec1 moved u_dec3's
# join to its diode up to Metal5, and the stricter deck then read 204.2
# on hold3650 inside u_dec3. Each pass routes in detail again (about 13
# minutes at 4 threads), so a round takes at most 3 passes and the stage 4.
set antenna_route_rounds 3
set rows [row_table]
set occupied [occupied_table]
set tried {}
set placed_for {}
set moved_diodes 0
set new_diodes 0
set moved_ties 0
set markers 0
set antenna_rounds 0
set antenna_nets 0
set margin_nets 0
set rounds 0
set passes 0
set round_passes 0
set same_net_exposed 0
set pending $exposed
while {[llength $pending] && $passes < 4} {
    if {$round_passes == 0} {
        if {$rounds == 3} {
            break
        }
        incr rounds
    }
    set masters [placed_masters]
    global_route -start_incremental -allow_congestion
    set nets {}
    set tie_nets {}
    set without_site {}
    foreach gate $pending {
        set name [gate_name $gate]
        set net [$gate getNet]
        set earlier {}
        if {[dict exists $tried $name]} {
            set earlier [dict get $tried $name]
        }
        set site [diode_site $gate [driver_y $net] $earlier]
        if {![llength $site] && [[[$gate getInst] getMaster] isBlock]} {
            set tie [free_site $gate]
            if {[llength $tie]} {
                puts "[$tie getName] moved to free a site beside $name"
                incr moved_ties
                foreach iterm [$tie getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
                    }
                }
                set site [diode_site $gate [driver_y $net] $earlier]
            }
        }
        if {![llength $site]} {
            puts "no free site for a diode beside $name"
            lappend without_site $gate
            continue
        }
        lassign $site x y orient
        dict lappend tried $name [list $x $y]
        if {[dict exists $placed_for $name]} {
            set diode [[block] findInst [dict get $placed_for $name]]
        } else {
            lassign [$gate getAvgXY] found pin_x pin_y
            set diode ""
            set nearest 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getMaster] ne $diode_master} {
                    continue
                }
                if {[dict exists $relied_on [$inst getName]] &&
                    [llength [lsearch -all -inline -not -exact [dict get $relied_on [$inst getName]] $name]]} {
                    continue
                }
                lassign [$iterm getAvgXY] found diode_x diode_y
                set distance [expr {abs($diode_x - $pin_x) + abs($diode_y - $pin_y)}]
                if {$diode eq "" || $distance < $nearest} {
                    set diode $inst
                    set nearest $distance
                }
            }
            if {$diode eq ""} {
                set index 0
                while {[[block] findInst antenna_diode_$index] ne "NULL"} {
                    incr index
                }
                set diode [odb::dbInst_create [block] $diode_master antenna_diode_$index]
                [$diode findITerm A] connect $net
                incr new_diodes
            } else {
                incr moved_diodes
            }
            dict set relied_on [$diode getName] [list $name]
            dict set placed_for $name [$diode getName]
        }
        # a moved diode is legalized with the new cells
        dict unset masters [$diode getName]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        claim_site $y $x [expr {$x + [$diode_master getWidth]}]
        dict set nets [$net getName] $net
    }
    if {![dict size $nets] && ![dict size $tie_nets]} {
        global_route -end_incremental -allow_congestion
        if {$round_passes == 0} {
            break
        }
        # none of the same-net pins found a site: on to the next round
        set round_passes 0
        set pending [exposed_among $gates]
        continue
    }
    global_connect
    legalize_changed $masters
    check_placement -verbose
    dict for {name net} [dict merge $nets $tie_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    lassign [route_with_antenna_margin] markers antenna_rounds antenna_nets margin_nets
    incr passes
    incr round_passes

    # the routed nets' other pins, except those that found no site
    set members {}
    dict for {name net} $nets {
        foreach gate [dict get $gates_by_net $name] {
            if {$gate ni $without_site} {
                lappend members $gate
            }
        }
    }
    set pending [exposed_among $members]
    if {[llength $pending] && $round_passes < 3} {
        incr same_net_exposed [llength $pending]
        puts "round $rounds, pass $round_passes: [llength $pending] pins on the routed nets exposed\
            [lmap gate $pending {gate_name $gate}]"
        continue
    }
    set round_passes 0
    set pending [exposed_among $gates]
    puts "round $rounds: [llength $pending] gates still exposed"
}
set exposed [exposed_among $gates]

# each diode's gate, the gate's stub and diode layer before and after,
# and the distance from its pin to the diode's
set report_lines {}
dict for {name diode_name} $placed_for {
    set diode [[block] findInst $diode_name]
    set gate [dict get $gate_by_name $name]
    lassign [$gate getAvgXY] found pin_x pin_y
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
    lassign [dict get $exposure_before $name] stub_before level_before
    lassign [diode_join $gate] safe stub level
    lappend report_lines [format "%-20s %-24s %-22s %6.1f %-5s %6.1f %-5s %6.1f  %s" $name [[$gate getNet] getName] \
        $diode_name $stub_before [level_name $level_before] $stub [level_name $level] \
        [um [expr {abs($diode_x - $pin_x) + abs($diode_y - $pin_y)}]] [expr {$safe ? "protected" : "exposed"}]]
}

# A gate still over the stub rule after the rounds is listed and left to
# the stricter deck: 20 um is a building margin, under a quarter of the
# ratio on the library's smallest gate, not the deck's limit.
if {$markers || $antenna_nets} {
    write_db $stage_dir/${top}_rejected.odb
} else {
    write_stage $top
}

# timing after, on a new extraction
extract_spef $stage_dir/antenna.spef
read_corner_spef $stage_dir/antenna.spef
set figures_after [report_corner_timing $stage_dir/timing.rpt]
set new_misses 0
dict for {corner values} $figures_after {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    lassign [dict get $figures_before $corner] setup_before setup_tns_before hold_before hold_tns_before
    if {($setup_wns < 0 && $setup_wns < $setup_before) || ($hold_wns < 0 && $hold_wns < $hold_before)} {
        incr new_misses
    }
}

set summary [open $stage_dir/summary.rpt w]
puts $summary "partition_fed_gates [llength $fed_gates]"
puts $summary "partition_input_pins [llength $input_pins]"
puts $summary "exposed_before $exposed_before"
puts $summary "input_pins_exposed_before $input_pins_exposed_before"
puts $summary "exposed_after [llength $exposed] [lmap gate $exposed {gate_name $gate}]"
puts $summary "moved_diodes $moved_diodes"
puts $summary "new_diodes $new_diodes"
puts $summary "moved_ties $moved_ties"
puts $summary "placement_rounds $rounds"
puts $summary "route_passes $passes"
puts $summary "same_net_exposed $same_net_exposed"
write_corner_figures $summary "function, before" $figures_before
write_corner_figures $summary "function, after" $figures_after
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_nets_within_margin $margin_nets"
puts $summary "run_time_s [expr {[clock seconds] - $started}]"
puts $summary "gate                 net                      diode                  stub and diode layer before, after   to diode (um)"
puts $summary [join [lsort $report_lines] "\n"]
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "antenna stage left $markers markers and $antenna_nets antenna nets"
}
if {$new_misses} {
    error "antenna stage made $new_misses corners miss setup or hold"
}
