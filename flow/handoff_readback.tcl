# One hand-off view read back in a fresh session (openroad for LEF and
# Liberty, sta for the rest). What the session finds goes to the result
# file, a fact or a failure a line; flow/handoff_check.py adds the
# session's warnings and the verdict.
set kind $::env(KIND)
set view $::env(VIEW_FILE)
set level $::env(LEVEL)
source $::env(LEVEL_SETTINGS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

set result [open $::env(RESULT) w]
proc fact {text} {
    puts $::result "fact $text"
}
proc failure {text} {
    puts $::result "fail $text"
}
proc finish {} {
    puts $::result "end"
    close $::result
    exit
}

# The port list goes beside the result, so that the views of a level can
# be compared with each other.
proc write_ports {names} {
    set sink [open $::env(RESULT).ports w]
    puts $sink [join [lsort $names] "\n"]
    close $sink
    fact "ports [llength $names]"
}

# The kit's cells and SRAMs at one corner, and the hand-off Liberty views of
# the partitions that the level holds
proc read_corner_libraries {corner} {
    global kit corners macro_masters partition
    lassign [dict get $corners $corner] cell_corner sram_corner
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    if {[info exists partition]} {
        read_liberty $::env(PARTITION_VIEWS)/${partition}_$corner.lib
    }
}

# The netlist, linked, with any leaf cell that no Liberty view describes
# counted as a failure
proc read_netlist {path} {
    global level
    if {[catch {read_verilog $path} message] || [catch {link_design $level} message]} {
        failure "netlist does not link: $message"
        finish
    }
    set leaves 0
    set unknown {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} {
            continue
        }
        incr leaves
        if {[$inst liberty_cell] eq "NULL"} {
            lappend unknown [get_full_name $inst]
        }
    }
    fact "leaf instances $leaves"
    if {[llength $unknown]} {
        failure "[llength $unknown] instances without a Liberty cell: [lrange $unknown 0 9]"
    }
}

# Pins and ports on the net that a driver pin drives, the driver aside
proc loads_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} {
        return 0
    }
    set net [$pin net]
    set pins [llength [get_pins -quiet -of_objects $net]]
    set ports [llength [get_ports -quiet -of_objects $net]]
    return [expr {$pins + $ports - 1}]
}

# Runs a command and returns what it printed
proc captured {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$code} {
        append text "\nError: $message"
    }
    return $text
}

switch $kind {
    lef {
        read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
        if {[catch {read_lef $view} message]} {
            failure "read_lef: $message"
            finish
        }
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            failure "no macro named $level"
            finish
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        fact [format "macro %s class %s, %.2f x %.2f um" $level [$master getType] $width $height]
        set signals {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes $box
                }
            }
            if {![llength $boxes]} {
                failure "pin $name has no shape"
            }
            foreach box $boxes {
                set edges [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
                lassign $edges x0 y0 x1 y1
                if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
                    failure "pin $name has a shape outside the outline: $edges"
                }
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
                dict set supplies $name "[$mterm getSigType] [llength $boxes] shapes on $layers"
            } else {
                lappend signals $name
            }
        }
        foreach {supply type} {VDD POWER VSS GROUND} {
            if {![dict exists $supplies $supply]} {
                failure "no $type pin $supply"
            }
        }
        dict for {name text} $supplies {
            fact "supply pin $name: $text"
        }
        set obstructions [llength [$master getObstructions]]
        fact "obstructions $obstructions"
        if {!$obstructions} {
            failure "no obstruction: the router would take the block's area as free"
        }
        write_ports $signals
    }

    liberty {
        if {[catch {read_liberty $view} message]} {
            failure "read_liberty: $message"
            finish
        }
        set cell [sta::find_liberty_cell $level]
        if {$cell eq "NULL" || $cell eq ""} {
            failure "no cell named $level"
            finish
        }
        set library [$cell liberty_library]
        fact "library [$library name]"
        set directions {}
        foreach pin [get_lib_pins [$library name]/$level/*] {
            if {![$pin is_bus]} {
                dict set directions [get_full_name $pin] [get_property $pin direction]
            }
        }

        set arcs 0
        set timed {}
        foreach arc_set [$cell timing_arc_sets] {
            incr arcs
            foreach end [list [$arc_set from] [$arc_set to]] {
                if {$end ne "NULL"} {
                    dict set timed [$end name] 1
                }
            }
        }
        fact "timing arc sets $arcs"

        # write_timing_model gives the supplies as plain input pins; they
        # stay out of the comparison with the netlist, which has none.
        set names {}
        set untimed_inputs {}
        dict for {name direction} $directions {
            if {$name in {VDD VSS}} {
                fact "supply $name is a plain $direction pin, not a pg_pin"
                continue
            }
            lappend names $name
            if {[dict exists $timed $name]} {
                continue
            }
            if {$direction eq "output"} {
                failure "output $name has no timing arc"
            } else {
                lappend untimed_inputs $name
            }
        }
        fact "inputs without an arc (held in function mode or unused): [lsort $untimed_inputs]"
        write_ports $names
    }

    netlist {
        read_corner_libraries slow
        read_netlist $view
        write_ports [lmap port [get_ports *] {get_full_name $port}]
    }

    spef {
        read_corner_libraries $::env(CORNER)
        read_netlist $::env(NETLIST)
        set handle [open $view]
        set header [read $handle 2000]
        close $handle
        foreach key {DESIGN C_UNIT} {
            if {[regexp -line "^\\*$key (.*)$" $header -> value]} {
                fact "$key $value"
            } else {
                failure "no *$key line in the header"
            }
        }
        if {[regexp -line {^\*DESIGN "(.*)"$} $header -> design] && $design ne $level} {
            failure "the SPEF is of $design, not $level"
        }
        set text [captured [list read_spef $view]]
        foreach line [split $text "\n"] {
            if {[regexp -nocase {warning|error} $line]} {
                failure "read_spef: [string trim $line]"
            }
        }
        # A driver with no load (a clock tree's dummy load, an SRAM port
        # that is never read) has nothing to annotate.
        set text [captured {report_parasitic_annotation -report_unannotated}]
        set bare {}
        set floating 0
        foreach line [split [string trim $text] "\n"] {
            set line [string trim $line]
            if {[regexp {^Found (\d+) (.*)$} $line -> count what]} {
                fact "$count $what"
            } elseif {[loads_of $line]} {
                lappend bare $line
            } else {
                incr floating
            }
        }
        fact "$floating of them drive no load"
        if {[llength $bare]} {
            failure "[llength $bare] drivers of nets without parasitics: [lrange $bare 0 9]"
        }
    }

    sdc {
        # Every command must be one of SDC's own, so that the file reads in
        # any timer without the procedures that wrote it.
        set sdc_commands {
            current_design set_units create_clock create_generated_clock group_path set_clock_gating_check
            set_clock_groups set_clock_latency set_sense set_clock_transition set_clock_uncertainty
            set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
            set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
            set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
            set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
            set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
            set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
            set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
            set_wire_load_model set_wire_load_selection_group set_hierarchy_separator
        }
        set handle [open $view]
        set text [read $handle]
        close $handle
        set foreign {}
        foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set command [lindex [split $line " \t"] 0]
            if {$command ni $sdc_commands} {
                dict incr foreign $command
            }
        }
        if {[dict size $foreign]} {
            failure "commands that are not SDC: [join [dict keys $foreign] {, }]"
        }

        read_corner_libraries slow
        read_netlist $::env(NETLIST)
        set text [captured [list read_sdc $view]]
        foreach line [split $text "\n"] {
            if {[regexp -nocase {warning|error} $line]} {
                failure "read_sdc: [string trim $line]"
            }
        }
        foreach clock [all_clocks] {
            fact [format "clock %s period %.6f ns" [get_name $clock] [get_property $clock period]]
        }
        sta::redirect_string_begin
        set clean [check_setup -verbose]
        set text [sta::redirect_string_end]
        if {!$clean} {
            set lines [split [string trim $text] "\n"]
            failure "check_setup: [llength $lines] lines, first [join [lrange $lines 0 5] { | }]"
        }
        fact "check_setup clean $clean"
    }

    default {
        failure "unknown kind $kind"
    }
}
finish
