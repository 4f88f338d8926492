# Top floorplan: partitions around the spine, sample SRAMs, rows, ports and scan flops
source $::env(FLOW_DIR)/load.tcl

read_lefs
read_lef $::env(PARTITION_VIEWS)/$partition.lef
read_libs
read_liberty $::env(PARTITION_VIEWS)/${partition}_slow.lib
read_verilog $::env(INPUT)
link_design $top

# Scan flops go in before the spine is sized, since they are larger, and
# before the grid, since scan_replace crashes once the grid is built.
scan_replace

proc instances_of {master_name} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort -dictionary $names] {
        lappend found [[block] findInst $name]
    }
    return $found
}

# areas
set partitions [instances_of $partition]
set srams {}
foreach master $macro_masters {
    lappend srams {*}[instances_of $master]
}
if {[llength $partitions] != [dict size $partition_slots]} {
    error "found [llength $partitions] instances of $partition, the plan has [dict size $partition_slots]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set cell_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}

# Die width: the two partition columns, the channel between them and the
# margins. The spine must hold the two SRAMs stacked with the gap between
# their pin edges, and the cells at the set utilization.
set site_width 0.48
set row_height 3.78
set die_width [expr {$margin_west + 2 * $partition_width + $channel_width + $margin_east}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set spine_for_srams [expr {2 * ($sram_clearance + $sram_height + $sram_pin_keepout) + $sram_gap}]
set spine_for_cells [expr {($cell_area / $spine_utilization + $sram_area) / $die_width}]
set spine_height [expr {max($spine_for_srams, $spine_for_cells)}]
set spine_height [expr {ceil($spine_height / $row_height - 1e-9) * $row_height}]
set die_height [expr {$margin_south + 2 * $partition_height + $spine_height + $margin_north}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

# routing tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions
set spine_bottom [expr {$margin_south + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set column_x [dict create \
    west $margin_west \
    east [expr {$margin_west + $partition_width + $channel_width}]]
set row_y [dict create south $margin_south north $spine_top]
foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $partition_slots $name]} {
        error "partition $name has no slot"
    }
    lassign [dict get $partition_slots $name] row column orientation
    place_macro -macro_name $name -orientation $orientation \
        -location [list [dict get $column_x $column] [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
}

# SRAMs at the west end of the spine, flush with the partition rows
set sram_orientation {north R0 south MX}
foreach {rank row} $sram_slots {
    set inst [lindex $srams $rank]
    set y [expr {$row eq "north" ? $spine_top - $sram_height - $sram_clearance : $spine_bottom + $sram_clearance}]
    place_macro -macro_name [$inst getName] -orientation [dict get $sram_orientation $row] \
        -location [list $margin_west $y]
    $inst setPlacementStatus FIRM
}

# Each macro's ports must face the spine's centre line.
set centre_line [expr {($spine_bottom + $spine_top) / 2.0}]
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
        incr pins
    }
    set pin_y [expr {$pin_y / $pins}]
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($middle > $centre_line) != ($pin_y < $middle)} {
        error "[$inst getName] turns its ports away from the spine"
    }
}

# keep-outs: rows cut around every macro, and further along the SRAM pin edges
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
foreach inst $srams {
    set box [$inst getBBox]
    set facing_south [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $centre_line}]
    set edge [expr {$facing_south ? [$box yMin] : [$box yMax]}]
    set depth [dbu [expr {$macro_halo_y + $sram_pin_keepout}]]
    set x0 [expr {[$box xMin] - [dbu $macro_halo_x]}]
    set x1 [expr {[$box xMax] + [dbu $macro_halo_x]}]
    if {$facing_south} {
        odb::dbBlockage_create [block] $x0 [expr {$edge - $depth}] $x1 $edge
    } else {
        odb::dbBlockage_create [block] $x0 $edge $x1 [expr {$edge + $depth}]
    }
}

# Ports
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        if {![llength $names]} {
            error "no port matches $pattern"
        }
        foreach name [lsort -dictionary $names] {
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

set channel_centre [expr {$margin_west + $partition_width + $channel_width / 2.0}]
set placed_ports {}
set port_report {}
foreach row $pin_rows {
    lassign $row edge anchor layers pitch patterns
    set ports [ports_matching $patterns]
    set positions [expr {int(ceil([llength $ports] / double([llength $layers])))}]
    set centre [expr {$anchor eq "spine" ? $centre_line : $channel_centre}]
    set first [expr {$centre - ($positions - 1) * $pitch / 2.0}]
    set index 0
    foreach name $ports {
        set along [expr {$first + ($index / [llength $layers]) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch -- $edge {
            south - north {
                set x [expr {round($along / 0.48) * 0.48}]
                set y [expr {$edge eq "south" ? 0.4 : $die_height - 0.4}]
                set size {0.2 0.8}
            }
            west - east {
                set y [expr {round($along / 0.42) * 0.42}]
                set x [expr {$edge eq "west" ? 0.4 : $die_width - 0.4}]
                set size {0.8 0.2}
            }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary
        lappend placed_ports $name
        incr index
    }
    set span [expr {($positions - 1) * $pitch}]
    lappend port_report [format "%-6s %3d ports %-15s %.2f..%.2f um" $edge [llength $ports] \
        [join $layers /] $first [expr {$first + $span}]]
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] is in no pin row"
    }
}

# Rows only in the spine. Cells in the southern channel pulled the APB
# logic there, and its nets to the spine overflowed the channel. Rows in
# the margins beside the partitions would hold nothing, and their outer
# rails would lie half outside the die.
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $spine_bottom || $y > $spine_top} {
        odb::dbRow_destroy $row
    }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# channels, measured between the placed partitions
proc partition_at {row column} {
    global partition_slots
    dict for {name slot} $partition_slots {
        if {[lrange $slot 0 1] eq [list $row $column]} {
            return [[block] findInst $name]
        }
    }
}
set channels {}
foreach row {north south} {
    set west_box [[partition_at $row west] getBBox]
    set east_box [[partition_at $row east] getBBox]
    lappend channels $row [um [expr {[$east_box xMin] - [$west_box xMax]}]]
}

# report
set report [open $stage_dir/floorplan.rpt w]
puts $report "cells (scan flops in)   $cell_count"
puts $report [format "cell area               %.0f um2" $cell_area]
puts $report [format "partition               %.2f x %.2f um" $partition_width $partition_height]
puts $report [format "spine for the SRAMs     %.2f um = 2 x (%.2f + %.2f + %.2f) + %.2f" $spine_for_srams \
    $sram_clearance $sram_height $sram_pin_keepout $sram_gap]
puts $report [format "spine for the cells     %.2f um = (%.0f / %.2f + %.0f) / %.2f" $spine_for_cells \
    $cell_area $spine_utilization $sram_area $die_width]
puts $report [format "spine                   %.2f x %.2f um, y %.2f..%.2f" $die_width $spine_height \
    $spine_bottom $spine_top]
puts $report [format "die                     %.2f x %.2f um (%.3f mm2)" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}]]
foreach {row width} $channels {
    puts $report [format "channel %-15s %.2f um" $row $width]
}
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-5s x %.2f..%.2f y %.2f..%.2f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
foreach line $port_report {
    puts $report $line
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]

foreach {row width} $channels {
    if {$width > 30.0} {
        error "the $row channel is $width um wide"
    }
}

write_stage $top
