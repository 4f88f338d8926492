# A partition's clock latencies at one corner, from the .latency file that
# flow/abstract.tcl writes with its views: a dict of mean, input and output,
# and under port a dict of each port's own latency
proc read_partition_latency {path} {
    set source [open $path]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    set latency {}
    dict set latency port {}
    foreach line $lines {
        lassign $line key value
        if {$key eq "port" && [llength $line] == 4 && [string is double -strict [lindex $line 2]]} {
            dict set latency port [lindex $line 1] [lindex $line 2]
            continue
        }
        if {$key ni {mean input output} || ![string is double -strict $value]} {
            error "$path: unreadable line '$line'"
        }
        dict set latency $key $value
    }
    foreach key {mean input output} {
        if {![dict exists $latency $key]} {
            error "$path: no $key latency"
        }
    }
    return $latency
}
