# Endpoints covered by each timing exception of one level in one mode

# status 1 for an exception that covers nothing, 2 when the report cannot be made
proc stop {status message} {
    puts "Error: $message"
    puts [expr {$status == 1 ? "EXCEPTIONS FAIL" : "EXCEPTIONS ERROR"}]
    exit $status
}

foreach variable {LEVEL MODE NETLIST SDC REPORT} {
    if {![info exists ::env($variable)]} {
        stop 2 "$variable is not set"
    }
}
set level $::env(LEVEL)
set mode $::env(MODE)

# libraries and netlist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
source flow/levels/$level.tcl
foreach master $macro_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
    lappend libraries $::env(PARTITION_LIB)
}
foreach path [concat $libraries [list $::env(NETLIST) $::env(SDC)]] {
    if {![file exists $path]} {
        stop 2 "$path is missing"
    }
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(NETLIST)
if {![link_design $level]} {
    stop 2 "$::env(NETLIST) does not link"
}

# The exception commands are wrapped while the SDC is read, so that each
# keeps the line it was written on. Case analysis and disabled arcs take
# effect at once, since they shape the mode. Path exceptions are only
# recorded: their endpoints are counted on the paths they would change,
# before any of them is applied.
set exceptions {}
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set mode_commands {set_case_analysis set_disable_timing set_clock_groups}

proc source_line {} {
    for {set depth [expr {[info frame] - 2}]} {$depth > 0} {incr depth -1} {
        set frame [info frame $depth]
        if {[dict exists $frame file] && [dict exists $frame line]} {
            set file [dict get $frame file]
            set here [pwd]/
            if {[string first $here $file] == 0} {
                set file [string range $file [string length $here] end]
            }
            return "$file:[dict get $frame line]"
        }
    }
    stop 2 "no source line for [dict get [info frame -1] cmd]"
}

foreach command [concat $path_commands $mode_commands] {
    rename $command original_$command
    proc $command {args} [string map [list @command@ $command] {
        global exceptions path_commands
        lappend exceptions [dict create command @command@ line [source_line] arguments $args]
        if {"@command@" ni $path_commands} {
            original_@command@ {*}$args
        }
    }]
}
if {[catch {source $::env(SDC)} message]} {
    stop 2 "$::env(SDC): $message"
}
if {[llength $exceptions] == 0} {
    stop 2 "$::env(SDC) sets no exception"
}

# names for the report
proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[string match {*_p_Clock} $object]} {
            lappend names [get_name $object]
        } else {
            lappend names [get_full_name $object]
        }
    }
    return $names
}

proc argument_text {arguments} {
    set words {}
    foreach word $arguments {
        if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
            set names [object_names $word]
            lappend words [expr {[llength $names] == 1 ? [lindex $names 0] : "{[join $names]}"}]
        } else {
            lappend words $word
        }
    }
    return [join $words]
}

# A register bit loses its index and Yosys suffix, so that one line of the
# report stands for a whole register.
proc register_group {pin_name} {
    regsub {\$_[A-Z0-9_]+_} $pin_name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match {RM_IHPSG13_*} $cell] || $cell eq "ldpc_dec"} {
        return "$cell $pin_name"
    }
    if {[string match {sg13g2_*lgcp*} $cell]} {
        return "clock gate $pin_name"
    }
    if {[string match {sg13g2_sdf*} $cell] || [string match {sg13g2_df*} $cell]} {
        return "register $pin_name"
    }
    if {[string match {sg13g2_dl*} $cell]} {
        return "latch $pin_name"
    }
    return "$cell $pin_name"
}

# path exceptions: endpoints of the paths each one matches
proc covered_endpoints {command arguments} {
    set search {}
    set delays {max min}
    set skip 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through {
                lappend search $word [lindex $arguments [incr index]]
            }
            -setup {
                set delays max
            }
            -hold {
                set delays min
            }
            -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                stop 2 "$word is not handled by this report"
            }
            default {}
        }
    }
    if {$command eq "set_min_delay"} {
        set delays min
    } elseif {$command eq "set_max_delay"} {
        set delays max
    }
    set endpoints {}
    foreach delay $delays {
        set path_ends [find_timing_paths {*}$search -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path_end $path_ends {
            dict set endpoints [get_full_name [$path_end pin]] [$path_end pin]
        }
    }
    return $endpoints
}

# held ports: the endpoints that the held value reaches, which lose that
# port's paths; disabled arcs: the register clock pins behind the arc
proc held_endpoints {pins} {
    set endpoints {}
    foreach pin [get_fanout -from $pins -flat -endpoints_only -trace_arcs all] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        if {[regexp {^(port|register|latch|clock gate|RM_IHPSG13_|ldpc_dec )} [endpoint_kind $pin]]} {
            dict set endpoints [get_full_name $pin] $pin
        }
    }
    return $endpoints
}

proc clock_pins_behind {cells arguments} {
    set to [lindex $arguments [expr {[lsearch -exact $arguments -to] + 1}]]
    set endpoints {}
    foreach cell $cells {
        set output [get_pins -of_objects $cell -filter "lib_pin_name == $to"]
        foreach pin [get_fanout -from $output -flat -trace_arcs all] {
            if {[get_property $pin is_register_clock]} {
                dict set endpoints [get_full_name $pin] $pin
            }
        }
    }
    return $endpoints
}

set results {}
foreach exception $exceptions {
    set command [dict get $exception command]
    set arguments [dict get $exception arguments]
    switch -- $command {
        set_case_analysis {
            set endpoints [held_endpoints [lindex $arguments end]]
        }
        set_disable_timing {
            set endpoints [clock_pins_behind [lindex $arguments end] $arguments]
        }
        set_clock_groups {
            stop 2 "[dict get $exception line]: set_clock_groups is not handled by this report"
        }
        default {
            set endpoints [covered_endpoints $command $arguments]
        }
    }
    lappend results [dict replace $exception endpoints $endpoints]
}

# A path delay also ends where its paths stop, such as a mux input held
# off by case analysis, and the timer checks it there. Those pins are
# found once every exception is in place.
foreach exception $exceptions {
    set command [dict get $exception command]
    if {$command in $path_commands} {
        original_$command {*}[dict get $exception arguments]
    }
}
set index 0
foreach result $results {
    set command [dict get $result command]
    if {$command in {set_max_delay set_min_delay}} {
        set endpoints [dict merge [dict get $result endpoints] \
            [covered_endpoints $command [dict get $result arguments]]]
        lset results $index [dict replace $result endpoints $endpoints]
    }
    incr index
}

foreach result $results {
    if {[dict size [dict get $result endpoints]] == 0} {
        stop 1 "[dict get $result line]: [dict get $result command] [argument_text [dict get $result arguments]] covers no endpoint in mode $mode"
    }
}

# report: a summary line for each exception, then its endpoints by kind,
# by register and one by one
set handle [open $::env(REPORT) w]
puts $handle "mode $mode: $::env(SDC) on $::env(NETLIST)"
foreach result $results {
    set command [dict get $result command]
    set kind [expr {$command in $path_commands ? "path" : "mode"}]
    puts $handle [join [list summary $mode $kind [dict get $result line] $command \
        [dict size [dict get $result endpoints]] [argument_text [dict get $result arguments]]] "\t"]
}
foreach result $results {
    set endpoints [dict get $result endpoints]
    puts $handle ""
    puts $handle "[dict get $result line] ($mode): [dict get $result command] [argument_text [dict get $result arguments]]"
    puts $handle "  endpoints [dict size $endpoints]"
    set kinds {}
    set groups {}
    foreach {name pin} $endpoints {
        dict incr kinds [endpoint_kind $pin]
        dict incr groups [register_group $name]
    }
    foreach {name count} [lsort -stride 2 -index 0 $kinds] {
        puts $handle "  kind $count $name"
    }
    foreach {name count} [lsort -stride 2 -index 0 $groups] {
        puts $handle "  group $count $name"
    }
    foreach name [lsort [dict keys $endpoints]] {
        puts $handle "  pin $name"
    }
}
close $handle
puts "EXCEPTIONS PASS: [llength $results] in mode $mode, written to $::env(REPORT)"
