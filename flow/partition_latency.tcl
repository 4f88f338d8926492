# A partition's clock latencies at one corner, from the .latency file that
# flow/abstract.tcl writes with its views: a dict of mean, input and output
proc read_partition_latency {path} {
    set source [open $path]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    set latency {}
    foreach line $lines {
        lassign $line key value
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
