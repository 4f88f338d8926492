# Cell count and area by kind of a final database against its synthesized netlist
package require json

foreach variable {INPUT SYNTH_DIR REPORT} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
if {![file exists $::env(INPUT)]} {
    error "$::env(INPUT) is missing"
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# synthesized netlist
set netlist_path $::env(SYNTH_DIR)/$top.v
set stat_path $::env(SYNTH_DIR)/stat.json
foreach path [list $netlist_path $stat_path] {
    if {![file exists $path]} {
        error "$path is missing"
    }
}
set handle [open $stat_path]
set stat [dict get [json::json2dict [read $handle]] design]
close $handle

set netlist {}
set handle [open $netlist_path]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
        dict set netlist $name $type
    }
}
close $handle
if {[dict size $netlist] != [dict get $stat num_cells]} {
    error "$netlist_path: found [dict size $netlist] instances, stat.json counts [dict get $stat num_cells]"
}

# Synthesized instances keep their names through the flow, so a name found
# in the netlist marks logic whatever size or scan flop it became. Every
# other cell was added by a stage and is known by the name that stage
# gives it; a name that no rule knows stops the report.
proc kind_of {name master synthesized drives_clock} {
    set type [$master getType]
    set master_name [$master getName]
    if {[string match {sg13g2_fill_*} $master_name] || [string match {sg13g2_decap_*} $master_name]
        || $type in {CORE_SPACER CORE_WELLTAP}} {
        return fill
    }
    if {[$master isBlock]} {
        return macro
    }
    if {$master_name eq "sg13g2_antennanp" || $type eq "CORE_ANTENNACELL"} {
        return diode
    }
    if {[string match {sg13g2_tie*} $master_name]} {
        return tie
    }
    if {[string match {sg13g2_*lgcp_*} $master_name]} {
        return clock
    }
    if {$synthesized || [regexp {^scan_lockup_[0-9]+$} $name]} {
        return logic
    }
    if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_|sram_clock_buffer_|port_register_delay_|clock_(split|balance|trunk|tap|hold_back|slew_buffer)_)} $name]} {
        return clock
    }
    if {[regexp {^hold[0-9]+$} $name] || [regexp {^(shift|port)_hold_delay_[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew|input|output|place)[0-9]+$} $name]
        || [regexp {^(port_buffer|crossing|load_buffer)_} $name]} {
        # Repair buffers that landed on a clock net are part of the tree.
        if {$drives_clock} {
            return clock
        }
        return repair
    }
    error "$name ($master_name) matches no kind"
}

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc tally {table kind master} {
    upvar $table counts
    dict update counts $kind entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
        set entry [list [incr count] [expr {$area + [area_of $master]}]]
    }
}

# final database
set final {}
set macros {}
set gates {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    set kind [kind_of $name $master [dict exists $netlist $name] $drives_clock]
    tally final $kind $master
    if {$kind eq "macro"} {
        lappend macros [list $name [$master getName] [area_of $master]]
    }
    if {[string match {sg13g2_*lgcp_*} [$master getName]]} {
        tally gates final $master
    }
}

# synthesized netlist, sized from the same library
set synthesized {}
dict for {name type} $netlist {
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} {
        error "$netlist_path: $type of $name is not in the database's library"
    }
    set kind [kind_of $name $master 1 0]
    tally synthesized $kind $master
    if {[string match {sg13g2_*lgcp_*} $type]} {
        tally gates synthesized $master
    }
}

# report
proc figures {table kind} {
    if {![dict exists $table $kind]} {
        return {0 0.0}
    }
    return [dict get $table $kind]
}

proc add_figures {sum table kinds} {
    upvar $sum entry
    foreach kind $kinds {
        lassign [figures $table $kind] count area
        set entry [list [expr {[lindex $entry 0] + $count}] [expr {[lindex $entry 1] + $area}]]
    }
}

proc report_row {channel label final synthesized} {
    set line [list $label]
    foreach entry [list $final $synthesized] {
        lassign $entry count area
        lappend line $count [format %.1f $area]
    }
    puts $channel [format "%-24s %8s %12s %11s %12s" {*}$line]
}

set report [open $::env(REPORT) w]
puts $report "$top: [file tail $::env(INPUT)] against the synthesized netlist $top.v"
puts $report ""
puts $report [format "%-24s %8s %12s %11s %12s" kind final "area um2" synthesized "area um2"]
set labels {
    logic "logic"
    clock "clock tree"
    hold "hold buffers"
    repair "repair buffers"
    diode "antenna diodes"
    tie "tie cells"
}
set cell_kinds [dict keys $labels]
dict for {kind label} $labels {
    report_row $report $label [figures $final $kind] [figures $synthesized $kind]
    if {$kind eq "clock"} {
        report_row $report "  clock gates" [figures $gates final] [figures $gates synthesized]
    }
}
foreach table {final synthesized} {
    set standard($table) {0 0.0}
    add_figures standard($table) [set $table] $cell_kinds
    set all($table) $standard($table)
    add_figures all($table) [set $table] macro
}
report_row $report "standard cells" $standard(final) $standard(synthesized)
report_row $report "macros" [figures $final macro] [figures $synthesized macro]
report_row $report "all, fill aside" $all(final) $all(synthesized)
lassign [figures $final fill] count area
puts $report [format "%-24s %8s %12.1f" "fill, not counted" $count $area]
puts $report ""
puts $report [format "Yosys counts %d cells, macros included, and %.1f um2 of standard cells." \
    [dict get $stat num_cells] [dict get $stat area]]

if {[llength $macros]} {
    puts $report ""
    puts $report [format "%-44s %-32s %12s" macro master "area um2"]
    foreach macro [lsort -index 0 $macros] {
        lassign $macro name master area
        puts $report [format "%-44s %-32s %12.1f" $name $master $area]
    }
}
close $report
puts [exec cat $::env(REPORT)]
