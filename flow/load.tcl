# Views, settings and shared procedures of the OpenROAD stages

source $::env(LEVEL_SETTINGS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc read_lefs {} {
    global kit platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# slow corner only: the flow repairs and reports setup
proc read_libs {} {
    global kit platform macro_masters
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
}

proc load_stage_input {} {
    global platform
    read_libs
    read_db $::env(INPUT)
    source $platform/setRC.tcl
}

# Slow and fast corners, from the clock tree on: hold is repaired at both.
# The SRAMs' fast view is characterized at -55 C.
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_libs {} {
    global kit macro_masters corner_libs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner names} $corner_libs {
        lassign $names cell_corner sram_corner
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
        }
    }
}

# Sign-off extracts with the kit's OpenRCX rules, whose wire capacitance
# on this layout came out 1.2 times the platform's per-micron figures, and
# scales it by 1.12 at the slow corner and 0.88 at the fast one. The
# estimates of these stages are scaled alike, so that the repairs aim at
# sign-off's figures.
proc load_corners_input {} {
    global platform wire_capacitance_scale
    read_corner_libs
    read_db $::env(INPUT)
    set handle [open $platform/setRC.tcl]
    set settings [read $handle]
    close $handle
    foreach line [split $settings "\n"] {
        if {![regexp {^set_(layer|wire)_rc } $line]} {
            continue
        }
        dict for {corner scale} $wire_capacitance_scale {
            set command [list {*}$line -corner $corner]
            set at [lsearch -exact $command -capacitance]
            if {$at >= 0} {
                lset command [incr at] [expr {[lindex $command $at] * $scale}]
            }
            {*}$command
        }
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc macro_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Reads an SDC and stops on any object that it names but the design lacks.
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc $path
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[string match -nocase "*not found*" $line]} {
            error "$path names an object that the design lacks: $line"
        }
    }
}

proc write_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
}


# Setup and hold paths of every loaded corner into one report. Returns the
# worst and total slack of each as a dict: corner {setup_wns setup_tns
# hold_wns hold_tns}.
proc report_corner_timing {path} {
    set figures {}
    sta::redirect_file_begin $path
    foreach name [sta::scenes] {
        puts "==== $name setup"
        report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 3
        puts "==== $name hold"
        report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 3
        dict set figures $name [list \
            [sta::worst_slack -corner $name -max] [sta::total_negative_slack -corner $name -max] \
            [sta::worst_slack -corner $name -min] [sta::total_negative_slack -corner $name -min]]
    }
    puts "==== electrical"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    return $figures
}

# One line a corner for the stage summary
proc write_corner_figures {channel label figures} {
    dict for {corner values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        puts $channel [format "%-24s %-5s setup %7.3f ns (TNS %8.3f)  hold %7.3f ns (TNS %8.3f)" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

# Electrical, setup and hold repair. Setup is repaired in function mode
# with the test ports held, hold with scan_en free so that the shift paths
# get their hold repair too; sign-off times shift in a mode of its own.
# repair_design skips nets under case analysis, so it runs with none.
proc repair_stage_timing {} {
    global setup_margin hold_margin electrical_margin
    set test_ports [get_ports {test_mode scan_en}]
    unset_case_analysis $test_ports
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    set_case_analysis 0 $test_ports
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_case_analysis 0 [get_ports scan_en]
}

# Nets between the columns on either side of the central strips. No
# Metal5 track crosses a strip, since the macro grid's via stacks cover
# every supply bar, and the global router does not find the way round
# through the band on its own. A buffer at the top of the band, below the
# far loads, drives the loads on the far side, so that neither net
# crosses. An SRAM pin counts on the side that it faces. Returns the number
# of buffers added; their names carry the stage's.
proc buffer_crossings {signal_cell clock_cell {with_clocks 1}} {
    global macro_halo
    set spans {}
    set strip_bottom [[[block] getCoreArea] yMax]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
        set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    }
    set spans [lsort -integer -index 0 $spans]
    set columns {}
    for {set index 1} {$index < [llength $spans]} {incr index} {
        set left [lindex $spans [expr {$index - 1}] 1]
        set right [lindex $spans $index 0]
        # a gap of two halos or less holds no rows: macros back to back
        if {$right - $left > [dbu [expr {2 * $macro_halo}]]} {
            lappend columns [list $left $right]
        }
    }
    if {[llength $columns] != 2} {
        error "expected two columns between the strips, found [llength $columns]"
    }
    set west_edge [lindex $columns 0 1]
    set east_edge [lindex $columns 1 0]
    set band_y [expr {$strip_bottom - [dbu $macro_halo] - [dbu 7.56]}]

    set added 0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set sides {west {} east {} other {}}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set side other
            if {$y > $strip_bottom && $x < $west_edge + [dbu $macro_halo]} {
                set side west
            } elseif {$y > $strip_bottom && $x > $east_edge - [dbu $macro_halo]} {
                set side east
            }
            if {[$iterm isOutputSignal]} {
                set driver $side
            } else {
                dict lappend sides $side $iterm
            }
        }
        set west [llength [dict get $sides west]]
        set east [llength [dict get $sides east]]
        set on_west [expr {$west || $driver eq "west"}]
        set on_east [expr {$east || $driver eq "east"}]
        if {!$on_west || !$on_east || $driver eq "" || ($clock && !$with_clocks)} {
            continue
        }
        if {$driver eq "west" || ($driver eq "other" && $east <= $west)} {
            set far east
        } else {
            set far west
        }
        set x 0
        foreach iterm [dict get $sides $far] {
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set x [expr {$x / [llength [dict get $sides $far]]}]
        set master [[ord::get_db] findMaster [expr {$clock ? $clock_cell : $signal_cell}]]
        set name crossing_[file tail $::stage_dir]_[incr ::crossing_count]
        set buffer [odb::dbInst_create [block] $master ${name}_buffer]
        set far_net [odb::dbNet_create [block] ${name}_net]
        if {$clock} {
            $far_net setSigType CLOCK
        }
        foreach iterm [dict get $sides $far] {
            $iterm disconnect
            $iterm connect $far_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far_net
        $buffer setLocation $x $band_y
        $buffer setPlacementStatus PLACED
        incr added
    }
    global_connect
    return $added
}
set crossing_count 0
