# Steps that the ECO stages of both levels share

# Each placed cell's master and status before an ECO's edits
proc placed_masters {} {
    set masters {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
        }
    }
    return $masters
}

# Legalization in which only new and resized cells move, since a cell that
# moves loses its wires. Every other cell is locked for it and gets its own
# status back. Returns the number of cells that could move.
proc legalize_changed {masters} {
    set locked {}
    set moved 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]} {
            lassign [dict get $masters $name] master status
            if {$master eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
            } else {
                $inst setPlacementStatus PLACED
                incr moved
            }
            lappend locked [list $inst $status]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            incr moved
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    return $moved
}

# Corners whose setup or hold misses, from report_corner_timing's figures
proc timing_misses {figures} {
    set misses 0
    dict for {corner values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        if {$setup_wns < 0 || $hold_wns < 0} {
            incr misses
        }
    }
    return $misses
}

# Output pins' capacitance limits (pF) of one Liberty file, by cell and pin,
# with the library's default for pins that give none
proc liberty_cap_limits {path} {
    set limits {}
    set default 0.0
    set cell ""
    set pin ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*direction\s*:\s*"?output"?} $line] && $cell ne "" && $pin ne ""} {
            if {![dict exists $limits $cell $pin]} {
                dict set limits $cell $pin $default
            }
        } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
            dict set limits $cell $pin $value
        }
    }
    close $handle
    if {![dict size $limits]} {
        error "no output pins read from $path"
    }
    return $limits
}

# Cells that the ECO repairs may not use, and the slow corner's output
# limits, which resizing and the hold repair's delay cells are held to
set eco_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set eco_cap_limits [liberty_cap_limits $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

# The slow corner's scene: the ECO stages define the slow corner first.
proc slow_scene {} {
    return [lindex [sta::scenes] 0]
}

# Loads near their limits: drivers are resized first, which keeps the
# wires, and repair_design buffers only what that leaves, both at
# margin_pct. The buffers that it adds are then sized for their new nets.
# Returns the resized cells.
proc repair_loads {margin_pct} {
    set_dont_use $::eco_dont_use
    set resized [size_up_loaded_drivers $::eco_cap_limits [slow_scene] $margin_pct $::eco_dont_use]
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] 1
    }
    repair_design -slew_margin $margin_pct -cap_margin $margin_pct
    set added [size_new_drivers $before $::eco_cap_limits [slow_scene] $margin_pct $::eco_dont_use]
    set slew_resized [size_up_slew_drivers $::eco_cap_limits $::eco_dont_use]
    return [dict merge $resized $added $slew_resized]
}

# Pins still over their slew limit: repair_design reported a sample SRAM's
# A_WEN at 0.71 ns against 0.60 and changed nothing, its driver being a
# sg13g2_nor3_1 about 420 um away. The driver of each such pin takes the
# next larger size of its function, which keeps the wires. Returns the
# resized cells.
proc size_up_slew_drivers {limits dont_use} {
    set sizes [sizes_by_function $limits $dont_use]
    set resized {}
    set report $::stage_dir/slew_violators.rpt
    for {set pass 0} {$pass < 3} {incr pass} {
        sta::redirect_file_begin $report
        report_check_types -max_slew -violators
        sta::redirect_file_end
        set changed 0
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_([0-9]+)$} $master -> base size] || ![dict exists $sizes $base]} {
                    continue
                }
                foreach larger [dict get $sizes $base] {
                    if {$larger > $size} {
                        set name [$inst getName]
                        replace_cell $name ${base}_$larger
                        if {![dict exists $resized $name]} {
                            dict set resized $name [list $master]
                        }
                        dict set resized $name [list [lindex [dict get $resized $name] 0] ${base}_$larger]
                        incr changed
                        break
                    }
                }
            }
        }
        close $handle
        if {!$changed} {
            break
        }
    }
    return $resized
}

# Slow-corner clock arrival (ns) at one clock pin, on the level's clock
proc slow_arrival {pin} {
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $::clock_port slow]]
}

# Registers on the paths from the input ports and to the output ports,
# other than the clock ports given. Returns the names of all of them and of
# those on output paths, as two dicts.
proc find_port_registers {clock_ports} {
    set registers {}
    set output_registers {}
    foreach port [get_ports -quiet *] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {[$path check_role] eq "setup"} {
                    dict set registers [get_full_name [[$path pin] instance]] 1
                }
            }
        } else {
            # A path's pins run from its end back to its start, so the
            # register is the one whose Q comes first from the start's side;
            # the first pin is the port itself. Taking that first pin found
            # no output register, and left irq 0.517 ns early at sign-off.
            foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                foreach pin [lreverse [[$path path] pins]] {
                    if {[string match */Q [get_full_name $pin]]} {
                        dict set registers [get_full_name [$pin instance]] 1
                        dict set output_registers [get_full_name [$pin instance]] 1
                        break
                    }
                }
            }
        }
    }
    return [list $registers $output_registers]
}

# Slew, capacitance and fanout misses, written to the given report
proc electrical_misses {path} {
    sta::redirect_file_begin $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    return [regexp -all {\(VIOLATED\)} [exec cat $path]]
}

# Signal wire capacitance per micron (pF) at the slow corner: the
# platform's figure, scaled as the level's estimates are
proc slow_wire_pf_per_um {} {
    set handle [open $::platform/setRC.tcl]
    set settings [read $handle]
    close $handle
    if {![regexp -line {^set_wire_rc -signal .*-capacitance ([0-9.eE+-]+)} $settings -> per_um]} {
        error "no signal wire capacitance in $::platform/setRC.tcl"
    }
    return [expr {$per_um * [dict get $::wire_capacitance_scale slow]}]
}

# A net's half perimeter (um) over its pins and ports
proc net_half_perimeter {db_net} {
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$db_net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [um [expr {$dx + $dy}]]
}

# Drive sizes of each cell function in the limits table, smallest first
proc sizes_by_function {limits dont_use} {
    set sizes {}
    foreach cell [dict keys $limits] {
        if {[regexp {^(.*)_([0-9]+)$} $cell -> base size] && $cell ni $dont_use} {
            dict lappend sizes $base $size
        }
    }
    dict for {base list} $sizes {
        dict set sizes $base [lsort -integer $list]
    }
    return $sizes
}

# Cells that a repair added drive nets that have no parasitics yet, since
# the routed nets' extraction stands in for estimates and a new net has no
# wire until it is routed: in the partition's first ECO round, repair_design
# gave a 1,300 um net a sg13g2_buf_1 that it saw at 22 fF, and sign-off
# read 346 fF against 300. Each new driver gets the smallest size of its
# function whose limit, less margin_pct, covers its pins and its half
# perimeter of wire. Returns the resized cells.
proc size_new_drivers {before limits scene margin_pct dont_use} {
    set per_um [slow_wire_pf_per_um]
    set sizes [sizes_by_function $limits $dont_use]
    set resized {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name] || ![dict exists $limits $master] ||
            ![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
            continue
        }
        set load 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                set load [expr {max($load, [net_load_pf $net $scene] + [net_half_perimeter $net] * $per_um)}]
            }
        }
        if {![dict exists $sizes $base]} {
            continue
        }
        set candidates [lmap larger [dict get $sizes $base] {
            if {$larger < $size} {
                continue
            }
            set larger
        }]
        if {![llength $candidates]} {
            continue
        }
        foreach larger $candidates {
            set limit [tcl::mathfunc::min {*}[dict values [dict get $limits ${base}_$larger]]]
            if {$load <= $limit * (1.0 - $margin_pct / 100.0)} {
                break
            }
        }
        if {$larger != $size} {
            replace_cell $name ${base}_$larger
            dict set resized $name [list $master ${base}_$larger]
        }
    }
    return $resized
}

# A net's pin and wire capacitance (pF) at one scene
proc net_load_pf {db_net scene} {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
        error "no timing net for [$db_net getName]"
    }
    return [expr {[sta::Net_capacitance $net $scene max] * 1e12}]
}

# Drivers whose load is within margin_pct of their capacitance limit at the
# slow corner are replaced by the next larger cell of the same function.
# Resizing keeps every wire, where a repair buffer adds a net that must be
# routed among the old ones: in the partition's second ECO round, two long
# repair nets across the band under the SRAM strips left Metal5 shorts
# that the detailed router did not clear. Returns the resized cells.
proc size_up_loaded_drivers {limits scene margin_pct dont_use} {
    set resized {}
    set sizes [sizes_by_function $limits $dont_use]
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        foreach inst [[block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![dict exists $limits $master] || ![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
                continue
            }
            set worst 0.0
            dict for {pin limit} [dict get $limits $master] {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                    continue
                }
                set load [net_load_pf [$iterm getNet] $scene]
                set worst [expr {max($worst, $load / ($limit * (1.0 - $margin_pct / 100.0)))}]
            }
            if {$worst <= 1.0} {
                continue
            }
            foreach larger [dict get $sizes $base] {
                if {$larger <= $size} {
                    continue
                }
                set candidate ${base}_$larger
                set fits 1
                dict for {pin limit} [dict get $limits $master] {
                    if {![dict exists $limits $candidate $pin]} {
                        set fits 0
                    }
                }
                if {!$fits} {
                    continue
                }
                replace_cell [$inst getName] $candidate
                dict set resized [$inst getName] [list $master $candidate]
                incr changed
                break
            }
        }
        if {!$changed} {
            break
        }
    }
    return $resized
}

# Hold misses whose endpoint is driven by a plain buffer are mended by
# making that buffer a delay cell, where every load of its net keeps its
# setup margin and the delay cell is loaded to at most half its limit: no
# new net, no new wire. Returns the swapped cells.
proc delay_cells_for_hold {hold_margin setup_margin {delay_master sg13g2_dlygate4sd1_1}} {
    set swapped {}
    set scene [slow_scene]
    set delay_limit [tcl::mathfunc::min {*}[dict values [dict get $::eco_cap_limits $delay_master]]]
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set drivers {}
    foreach path $paths {
        set iterm [sta::sta_to_db_pin [$path pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[[$other getInst] getMaster] getName]]} {
                dict set drivers [[$other getInst] getName] $net
            }
        }
    }
    dict for {name net} $drivers {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        if {[net_load_pf $net $scene] > 0.5 * $delay_limit} {
            continue
        }
        set old_hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
        set master [[[[block] findInst $name] getMaster] getName]
        replace_cell $name $delay_master
        set new_hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
        set new_setup [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
        if {$new_setup >= $setup_margin && $new_hold > $old_hold} {
            dict set swapped $name [list $master $delay_master $old_hold $new_hold]
        } else {
            replace_cell $name $master
        }
    }
    return $swapped
}
