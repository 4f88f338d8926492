# Clock arrival at every sink of the core clock, and the register pairs that cross each partition boundary
source [file join [file dirname [info script]] flat_timing_load.tcl]
puts [parasitics_line]

# Early and late arrival of the core clock's rising edge at a pin. Other
# clocks and inverted arrivals are left out.
proc clock_arrival {pin} {
    global clock_port
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]
                && $clock eq $clock_port} {
                dict lappend found $side [$path arrival]
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

# Crossings: every endpoint's worst pair across each boundary, in and out,
# and clk_en to each root clock gate
set all_endpoints 100000
set crossings {}
foreach inst $partitions {
    set name [string map {/ _} $inst]
    dict set crossings ${name}_in [list -from $top_registers -through [boundary_pins $inst input]]
    dict set crossings ${name}_out [list -through [boundary_pins $inst output] -to $top_registers]
    dict set crossings ${name}_clk_en [list -from $top_registers -through [get_pins $inst/clk_en]]
}

# The sinks: register and SRAM clock pins, and the clock gates that
# capture across a boundary
set sinks {}
set srams {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] in $masters} {
        lappend srams $inst
    } else {
        dict set sinks [get_full_name $pin] [list $pin register]
    }
}
foreach inst [lsort -unique $srams] {
    foreach pin [get_pins -filter "direction == input" [get_full_name $inst]/*CLK] {
        dict set sinks [get_full_name $pin] [list $pin sram]
    }
}
dict for {name options} $crossings {
    foreach path_end [find_timing_paths -path_delay min_max -group_path_count $all_endpoints \
                          -endpoint_path_count 1 {*}$options] {
        set clock_path [$path_end target_clk_path]
        if {$clock_path eq "NULL"} {
            continue
        }
        set pin [$clock_path pin]
        if {![dict exists $sinks [get_full_name $pin]]} {
            dict set sinks [get_full_name $pin] [list $pin gate]
        }
    }
}

set table [open $::env(REPORTS)/arrivals.tsv w]
set written 0
dict for {name sink} $sinks {
    lassign $sink pin kind
    set times [clock_arrival $pin]
    if {[llength $times]} {
        set owner [in_partition $name]
        puts $table [join [list $name $kind [expr {$owner eq "" ? "top" : $owner}] {*}$times] "\t"]
        incr written
    }
}
close $table
if {!$written} {
    error "no sink of $clock_port"
}

dict for {name options} $crossings {
    report_json ${name}_setup -path_delay max -group_path_count $all_endpoints -endpoint_path_count 1 {*}$options
    report_json ${name}_hold -path_delay min -group_path_count $all_endpoints -endpoint_path_count 1 {*}$options
}
puts "FLAT SESSION DONE $partitions"
