# Clock insertion of a level at one corner: the mean, earliest and latest
# arrival of clk's rising edge at the register and SRAM clock pins (as
# all_registers gives them, and as sign-off counts its mean), from a final
# database and its extracted SPEF, one corner a session as sign-off times
# them. Environment: LEVEL_SETTINGS, INPUT (database), SPEF, SDC, LIBS (the
# corner's Liberty files), CORNER (its name in the report), REPORT.
source $::env(LEVEL_SETTINGS)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::worst_slack -max

set arrivals {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock_port]} {
        continue
    }
    set corners [dict get $found $clock_port]
    if {[dict size $corners] != 1} {
        error "[get_full_name $pin]: [dict size $corners] corners loaded, one expected"
    }
    lappend arrivals [expr {[lindex $corners 1] * 1e9}]
}
if {![llength $arrivals]} {
    error "no register takes $clock_port"
}
set sum 0.0
foreach value $arrivals {
    set sum [expr {$sum + $value}]
}
set report [open $::env(REPORT) w]
puts $report [format "%s %s registers %d mean %.3f earliest %.3f latest %.3f" $::env(CORNER) $clock_port \
    [llength $arrivals] [expr {$sum / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $report
puts [exec cat $::env(REPORT)]
