# Holds a placed level and its flow settings to the floorplan and scan
# targets. Prints one line an item and exits 1 on any failure; a missing
# file or setting is a Tcl error, which fails too.
source $::env(LEVEL_SETTINGS)
set limits_file signoff/$::env(LEVEL).limits.toml
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc result {ok item text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization: cells over the core that the macros leave
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $utilization_window low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core that the macros leave (window %.0f..%.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Macros: the strips' order, orientation and pin side, flush with the
# north edge, and the halo free of rows and cells.
set orientation {east R90 west R270}
set expected_x [um [$core xMin]]
set previous_right ""
set index 0
foreach strip $strips {
    if {[lindex $strip 0] eq "column"} {
        set previous_right column
        continue
    }
    lassign $strip kind master_name rank face
    set names {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    set name [lindex [lsort -dictionary $names] $rank]
    if {$name eq ""} {
        result 0 "macro $master_name $rank" "no such instance"
        continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    result [expr {$orient eq [dict get $orientation $face]}] "orientation $name" \
        "$orient, pins to the $face"
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
    }
    set seen [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    result [expr {$seen eq $face}] "pin side $name" "pins seen to the $seen"
    result [expr {[$box yMax] == [$core yMax]}] "north edge $name" \
        [format "top at %.3f, core top %.3f" [um [$box yMax]] [um [$core yMax]]]
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
        foreach side {xMin yMin xMax yMax} {
            if {abs([um [$halo $side]] - $macro_halo) > 0.001} {
                set halo_ok 0
            }
        }
    }
    result $halo_ok "halo $name" [format "%.1f um set" $macro_halo]
    incr index
}

foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    lassign $keep_out x0 y0 x1 y1
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMin]] < $x1 && [um [$row_box xMax]] > $x0 &&
            [um [$row_box yMin]] < $y1 && [um [$row_box yMax]] > $y0} {
            incr intruders
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[um [$cell_box xMin]] < $x1 && [um [$cell_box xMax]] > $x0 &&
            [um [$cell_box yMin]] < $y1 && [um [$cell_box yMax]] > $y0} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] "keep-out [$inst getName]" "$intruders rows or cells inside"
}

# Ports: each on the edge and layer of its row
set die [$block getDieArea]
foreach row $pin_rows {
    lassign $row edge corner start pitch layer patterns
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            set ok 0
            set where "unplaced"
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    set shape_layer [[$shape getTechLayer] getName]
                    switch -- $edge {
                        south { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
                        north { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
                        west { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
                        east { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
                    }
                    set ok [expr {$on_edge && $shape_layer eq $layer}]
                    set where [format "%s at %.2f,%.2f" $shape_layer \
                        [um [$shape xMin]] [um [$shape yMin]]]
                }
            }
            if {!$ok} {
                result 0 "pin [$bterm getName]" "not on the $edge edge on $layer ($where)"
            }
            dict set placed_ports [$bterm getName] 1
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    if {![dict exists $placed_ports [$bterm getName]]} {
        result 0 "pin [$bterm getName]" "in no pin row"
    }
}
result [expr {[dict size $placed_ports] == $signal_ports}] "pin sides" \
    "[dict size $placed_ports] of $signal_ports ports in their rows"

# Routing layers: the settings and the layout stay within the
# specification's top layer for signals and supplies.
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    error "$limits_file has no \[routing\] top_layer and top_supply_layer"
}
proc layer_number {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}
set top_level [layer_number $top_layer]
set supply_level [layer_number $top_supply_layer]
result [expr {[layer_number [lindex $signal_layers 1]] <= $top_level}] "signal layers" \
    "settings [join $signal_layers -], top $top_layer"
set highest 0
foreach row $pin_rows {
    set highest [expr {max($highest, [layer_number [lindex $row 4]])}]
}
result [expr {$highest <= $top_level}] "pin layers" "highest level $highest, top $top_layer"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires wires above $top_layer"
set supply_ok 1
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} {
                set supply_ok 0
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set supply_pins [[$shape getTechLayer] getName] 1
            }
        }
    }
}
result $supply_ok "supply layers" "no grid shape above $top_supply_layer"
result [expr {[dict keys $supply_pins] eq $supply_pin_layers}] "supply pins" \
    "on [dict keys $supply_pins], set [join $supply_pin_layers]"

# Scan: every flop a scan flop on one of the chains, each chain from its
# scan_in to its scan_out, none ending on a synchronizer's first stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
        if {[$inst findITerm SCE] eq "NULL"} {
            incr plain
        } else {
            lappend flops $inst
        }
    }
}
result [expr {$plain == 0}] "scan flops" "[llength $flops] scan flops, $plain without scan"
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
        result 0 "chain $chain" "no scan_in or scan_out port"
        continue
    }
    set net [$out getNet]
    set length 0
    set last ""
    set ok 0
    while {$net ne "NULL"} {
        if {[$in getNet] eq $net} {
            set ok [expr {$length > 0}]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $on_chain [$inst getName]]} {
            break
        }
        if {$last eq ""} {
            set last [$inst getName]
        }
        dict set on_chain [$inst getName] 1
        incr length
        set net [[$inst findITerm SCD] getNet]
    }
    set ends_on_sync 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern $last]} {
            set ends_on_sync 1
        }
    }
    result [expr {$ok && !$ends_on_sync}] "chain $chain" \
        "$length flops, scan_in\[$chain\] to scan_out\[$chain\], last $last"
    lappend lengths $length
}
result [expr {[dict size $on_chain] == [llength $flops]}] "chains" \
    "[dict size $on_chain] of [llength $flops] scan flops on $scan_chains chains, lengths [join $lengths /]"

# Clock gating: a flop is gated when an integrated clock gate drives its
# clock, directly or through buffers.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match *lgcp* [$master getName]]} {
            return [$driver getInst]
        }
        if {![string match sg13g2_buf* [$master getName]] &&
            ![string match sg13g2_inv* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set gated 0
set group_gated 0
foreach inst $flops {
    set gate [behind_gate [$inst findITerm CLK]]
    if {$gate ne ""} {
        incr gated
        if {[behind_gate [$gate findITerm CLK]] ne ""} {
            incr group_gated
        }
    }
}
set ratio [expr {double($gated) / [llength $flops]}]
result [expr {$ratio >= $gated_flops_min}] "gated flops" \
    [format "%.1f%% (%d of %d, %d behind a group gate), at least %.0f%%" [expr {100 * $ratio}] \
        $gated [llength $flops] $group_gated [expr {100 * $gated_flops_min}]]

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
