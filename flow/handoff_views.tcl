# Hand-off views of a level from its final database
set view $::env(VIEW)
source $::env(LEVEL_SETTINGS)

# A level built on partitions times the paths through them with their own
# Liberty views, read ahead of the level's.
proc partition_library {corner} {
    global partition
    if {![info exists partition]} {
        return {}
    }
    return [list $::env(PARTITION_VIEWS)/${partition}_$corner.lib]
}

# LEF, and one Liberty view a corner with the SPEF that it was timed with:
# the abstract that the partition's views at the top come from
if {$view ni {func shift mbist}} {
    if {$view ne "lef"} {
        foreach library [partition_library $view] {
            read_liberty $library
        }
    }
    source $::env(FLOW_DIR)/abstract.tcl
    exit
}

# A mode's constraints, read as sign-off reads them and written back by the
# timer. Every corner is loaded with its SPEF view, so that each port delay
# counts from the register nearest the mean clock arrival at all of them.
source $::env(FLOW_DIR)/load.tcl
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
    lassign $names cell_corner sram_corner
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    foreach library [partition_library $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(INPUT)
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(VIEWS)/${top}_$corner.spef
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# mean clock arrival at the registers, for the log
foreach clock [all_clocks] {
    foreach corner [dict keys $corners] {
        puts [format "clock %s %s mean arrival %.4f ns" [get_name $clock] $corner \
            [mean_clock_arrival [get_name $clock] $corner]]
    }
}

write_sdc -no_timestamp -digits 6 $::env(OUTPUT)
