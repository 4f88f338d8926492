# Floorplan: outline, SRAM strips, keep-outs, ports and scan flops
source $::env(FLOW_DIR)/load.tcl

read_lefs
read_libs
read_verilog $::env(INPUT)
link_design $top

# Scan flops go in before the outline is sized, since they are larger, and
# before the grid, since scan_replace crashes once the grid is built.
scan_replace

# areas
set macro_area 0.0
foreach inst [macro_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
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

# Core outline: the macros plus the cells at the target utilization, as a
# rectangle of the set aspect ratio. Height is rounded up to whole rows and
# width to whole sites. The margin is one value for all sides, or x then y,
# and the core is widened so that the die keeps the aspect ratio.
set site_width 0.48
set row_height 3.78
lassign $core_margin margin_x margin_y
if {$margin_y eq ""} {
    set margin_y $margin_x
}
set core_target [expr {$macro_area + $cell_area / $utilization}]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_width [expr {sqrt($core_target * $aspect_ratio)}]
    set core_height [expr {$core_width / $aspect_ratio}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width [expr {max($core_width, ($core_height + 2 * $margin_y) * $aspect_ratio - 2 * $margin_x)}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Strips: every macro stands turned by 90 degrees, flush with the north edge
# of the core. Two macros side by side stand macro_gap apart. The columns
# share the width that macros, gaps and slivers leave.
proc macro_of {master_name rank} {
    set found {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    set names [lsort -dictionary $found]
    if {$rank >= [llength $names]} {
        error "no instance $rank of $master_name (found [llength $names])"
    }
    return [[block] findInst [lindex $names $rank]]
}

set macros_width 0.0
set columns 0
set gaps 0
set previous column
foreach strip $strips {
    if {[lindex $strip 0] eq "column"} {
        incr columns
    } else {
        set master [[ord::get_db] findMaster [lindex $strip 1]]
        set macros_width [expr {$macros_width + [um [$master getHeight]]}]
        if {$previous eq "macro"} {
            incr gaps
        }
    }
    set previous [lindex $strip 0]
}
set column_width [expr {($core_width - $macros_width - $gaps * $macro_gap - 2 * $sliver_width) / $columns}]
set column_width [expr {floor($column_width / 0.005) * 0.005}]
if {$column_width < 2 * $macro_halo} {
    error "strips need [format %.1f $macros_width] um of a [format %.1f $core_width] um core"
}

# R90 turns the pin edge (south in the view) to the east, R270 to the west.
set orientation {east R90 west R270}
set x [expr {$margin_x + $sliver_width}]
set core_top [expr {$margin_y + $core_height}]
set placed_macros {}
set previous column
foreach strip $strips {
    if {[lindex $strip 0] eq "column"} {
        set x [expr {$x + $column_width}]
        set previous column
        continue
    }
    if {$previous eq "macro"} {
        set x [expr {$x + $macro_gap}]
    }
    set previous macro
    lassign $strip kind master_name rank face
    set inst [macro_of $master_name $rank]
    set master [$inst getMaster]
    set y [expr {$core_top - [um [$master getWidth]]}]
    $inst setOrient [dict get $orientation $face]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed_macros [list $inst $face]
    set x [expr {$x + [um [$master getHeight]]}]
}

# Each macro's signal pins must face the edge that its entry names.
foreach entry $placed_macros {
    lassign $entry inst face
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    set seen [expr {$pin_x / $pins > $centre ? "east" : "west"}]
    if {$seen ne $face} {
        error "[$inst getName] faces $seen, not $face"
    }
}

# keep-outs: no rows under a macro or within its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [macro_insts] {
    $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] 0
}

# A net that a tie cell drives. Synthesis gives each constant one tie
# cell, so the SRAM pins tied high share their net with the reset
# synchronizer's first stage and every tied reset pin.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Registers at the SRAM pins: every flop whose D or Q is joined straight to
# a macro's signal pin is placed in the column just outside the halo, in
# the row of that pin, and held there. Left to the placer they were drawn
# towards the check-node units, and their wires to the SRAMs crossed over
# the central strips, which have no vertical routing and only part of
# Metal5 (6,140 global-route overflows).
proc pin_registers {inst} {
    global macro_clock_pins
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" ||
            [[$iterm getMTerm] getName] in $macro_clock_pins || [tied $net]} {
            continue
        }
        set box [$iterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set master [$cell getMaster]
            if {[$master isSequential] && ![$master isBlock] && [[$other getMTerm] getName] in {D Q}} {
                lappend found [list $pin_y $cell]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}

# Repair may later resize a pin register, and a FIRM cell is not moved
# again, so each gets the room of its widest drive strength. A west-facing
# register that grew past its slot once left the rows (DPL-0004).
proc widest_drive {master} {
    set width [$master getWidth]
    if {[regexp {^(.*)_[0-9]+$} [$master getName] -> base]} {
        foreach other [[$master getLib] getMasters] {
            if {[regexp "^${base}_\[0-9\]+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

set row_height_dbu [dbu $row_height]
set row_origin [dbu $margin_y]
set site_dbu [dbu $site_width]
set site_origin [dbu $margin_x]
set pin_register_count 0
foreach entry $placed_macros {
    lassign $entry inst face
    set box [$inst getBBox]
    set edge [expr {$face eq "east" ? [$box xMax] + [dbu $macro_halo] : [$box xMin] - [dbu $macro_halo]}]
    set next_free {}
    foreach pair [pin_registers $inst] {
        lassign $pair pin_y cell
        if {[$cell getPlacementStatus] eq "FIRM"} {
            continue
        }
        set width [widest_drive [$cell getMaster]]
        set home [expr {($pin_y - $row_origin) / $row_height_dbu}]
        set placed 0
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set row_index [expr {$home + $step}]
            set y [expr {$row_origin + $row_index * $row_height_dbu}]
            if {$y < [$box yMin] || $y + $row_height_dbu > [$box yMax] - [dbu $macro_halo]} {
                continue
            }
            set used [expr {[dict exists $next_free $row_index] ? [dict get $next_free $row_index] : 0}]
            if {$used + $width > [dbu 40.0]} {
                continue
            }
            if {$face eq "east"} {
                set x [expr {$site_origin + int(ceil(double($edge + $used - $site_origin) / $site_dbu)) * $site_dbu}]
                set end [expr {$x + $width}]
                dict set next_free $row_index [expr {$end - $edge}]
            } else {
                set x [expr {$site_origin + int(floor(double($edge - $used - $width - $site_origin) / $site_dbu)) * $site_dbu}]
                set end $x
                dict set next_free $row_index [expr {$edge - $x}]
            }
            $cell setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            incr pin_register_count
            set placed 1
            break
        }
        if {!$placed} {
            error "no room beside [$inst getName] for [$cell getName]"
        }
    }
}

# Ports. Each row walks along its edge from the named corner, one pin a
# pitch, on tracks of its layer.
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

set placed_ports {}
foreach row $pin_rows {
    lassign $row edge corner start pitch layer patterns
    set ports [ports_matching $patterns]
    set index 0
    foreach name $ports {
        set along [expr {$start + $index * $pitch}]
        switch -- $edge {
            south - north {
                set x [expr {$corner eq "west" ? $along : $die_width - $along}]
                set x [expr {round($x / 0.48) * 0.48}]
                set y [expr {$edge eq "south" ? 0.4 : $die_height - 0.4}]
                set size {0.2 0.8}
            }
            west - east {
                set y [expr {$corner eq "south" ? $along : $die_height - $along}]
                set y [expr {round($y / 0.42) * 0.42}]
                set x [expr {$edge eq "west" ? 0.4 : $die_width - 0.4}]
                set size {0.8 0.2}
            }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary
        lappend placed_ports $name
        incr index
    }
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] is in no pin row"
    }
}

# The clock's first cells stand in the first row beside the clock pin, in
# the order given, the clock pin's x at the middle of the first: the root
# clock gate, whose enable is the next pin, and the reset synchronizer's
# two flops, the only ones on the ungated clock, whose reset is the pin
# before. Left to the placer in release 1.1, the gate stood 250 um from the
# pin and the synchronizer 750 um, and the clock reached the gate through
# six buffers, 0.97 ns at the slow corner.
lassign [[[block] findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
if {!$found} {
    error "$clock_port has no placed pin"
}
set x [expr {$pin_x - [[[[block] findInst [lindex $clock_pin_cells 0]] getMaster] getWidth] / 2}]
set x [expr {$site_origin + ($x - $site_origin) / $site_dbu * $site_dbu}]
foreach name $clock_pin_cells {
    set cell [[block] findInst $name]
    if {$cell eq "NULL"} {
        error "no cell $name for the clock pin's row"
    }
    $cell setOrient R0
    $cell setLocation $x $row_origin
    $cell setPlacementStatus FIRM
    set x [expr {$x + [widest_drive [$cell getMaster]] + 2 * $site_dbu}]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# report
set report [open $stage_dir/floorplan.rpt w]
puts $report "cells (scan flops in)   $cell_count"
puts $report [format "cell area               %.0f um2" $cell_area]
puts $report [format "macro area              %.0f um2" $macro_area]
puts $report [format "core target             %.0f um2 = macros + cells / %.2f" $core_target $utilization]
puts $report [format "core                    %.2f x %.2f um (%.0f um2)" $core_width $core_height \
    [expr {$core_width * $core_height}]]
puts $report [format "columns                 %.2f um each" $column_width]
puts $report [format "slivers                 %.2f um each" $sliver_width]
puts $report [format "gaps between macros     %.2f um, %d" $macro_gap $gaps]
puts $report [format "pin registers           %d placed beside their SRAM pins" $pin_register_count]
foreach name $clock_pin_cells {
    lassign [[[block] findInst $name] getLocation] x y
    puts $report [format "%-40s at %.2f %.2f, beside the clock pin" $name [um $x] [um $y]]
}
foreach entry $placed_macros {
    lassign $entry inst face
    set box [$inst getBBox]
    puts $report [format "%-40s %-8s x %.2f..%.2f y %.2f..%.2f faces %s" [$inst getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $face]
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]

write_stage $top
