# Flat design at one corner: both levels' netlists, their parasitics and the top's SDC of one mode

# levels and their SRAMs
set masters {}
foreach level {ldpc_dec henan_rx} {
    source flow/levels/$level.tcl
    lappend masters {*}$macro_masters
}

# The flow's corners. The SRAMs' fast view is characterized at -55 C.
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corner_libs $corner] cell_corner sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique $masters] {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# The partition's netlist gives the module that the top instantiates,
# since no Liberty view of it is read.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

set partitions {}
foreach inst [get_cells -filter "ref_name == $partition" *] {
    if {![get_property $inst is_hierarchical]} {
        error "[get_full_name $inst] is a black box: the partition's netlist lacks module $partition"
    }
    lappend partitions [get_full_name $inst]
}
set partitions [lsort $partitions]
if {[llength $partitions] != [dict size $partition_slots]} {
    error "[llength $partitions] instances of $partition, [dict size $partition_slots] expected"
}

# Each partition copy reads the same extraction under its own path.
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    foreach inst $partitions {
        read_spef -path $inst $::env(PARTITION_SPEF)
    }
}

# The SDC's port budgets and the mean clock arrival follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# 5% OCV, as sign-off times each level; the SDCs set the same
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set sta_recovery_removal_checks_enabled 1

# registers of the top, by full name
proc in_partition {name} {
    foreach inst $::partitions {
        if {[string match $inst/* $name]} {
            return $inst
        }
    }
    return ""
}
set top_registers {}
foreach inst [all_registers] {
    if {[in_partition [get_full_name $inst]] eq ""} {
        lappend top_registers $inst
    }
}
if {![llength $top_registers]} {
    error "no register at the top"
}

proc boundary_pins {inst direction} {
    return [get_pins -filter "direction == $direction" $inst/*]
}

# Drivers without parasitics, counting only those with loads: the
# extraction leaves out nets that drive nothing, such as unread SRAM
# outputs, dummy clock loads and unread input ports.
proc parasitics_line {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "unparsed annotation report: $text"
    }
    set loaded 0
    set idle 0
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        if {[string first / $name] >= 0} {
            set net [[get_pins $name] net]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]]} {
            incr loaded
        } else {
            incr idle
        }
    }
    if {$loaded + $idle != $unannotated + $partial} {
        error "the annotation report names [expr {$loaded + $idle}] drivers, not [expr {$unannotated + $partial}]"
    }
    return "PARASITICS unannotated $loaded idle $idle"
}

# Writes the paths that report_checks finds into REPORTS/NAME.json.
proc report_json {name args} {
    sta::redirect_file_begin $::env(REPORTS)/$name.json
    report_checks {*}$args -format json
    sta::redirect_file_end
}
