# Region utilization, outline shape and channels of one placed level
source $::env(LEVEL_SETTINGS)
read_db $::env(INPUT)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

set block [ord::get_db_block]
set failures 0
set items 0
proc result {ok item text} {
    global failures items
    incr items
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc insts_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return $found
}

# The outline is 1.6:1 to within the row and site grid it snaps to
set aspect_target 1.6
set aspect_tolerance 0.01
proc shape {item box} {
    global aspect_target aspect_tolerance
    lassign $box x0 y0 x1 y1
    set long [expr {max($x1 - $x0, $y1 - $y0)}]
    set short [expr {min($x1 - $x0, $y1 - $y0)}]
    set aspect [expr {$long / $short}]
    result [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] $item \
        [format "%.2f x %.2f um, %.3f:1 (%.1f:1 within %.0f%%)" $long $short $aspect \
            $aspect_target [expr {100 * $aspect_tolerance}]]
}

if {$::env(LEVEL) eq "ldpc_dec"} {
    shape "shape" [box_um [$block getDieArea]]

    # Regions from the strips: the band below them, and the columns and
    # slivers in the gaps between them and beside them; a gap narrower
    # than two halos holds no rows and is no region
    set strips [insts_of $macro_masters]
    if {[llength $strips] == 0} {
        error "no instance of $macro_masters"
    }
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set strip_bottom $core_y1
    set spans {}
    foreach inst $strips {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set strip_bottom [expr {min($strip_bottom, $y0)}]
        lappend spans [list $x0 $x1]
    }
    set regions [list [list band $core_x0 $core_y0 $core_x1 $strip_bottom]]
    set left $core_x0
    set columns 0
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 - $left > 2 * $macro_halo} {
            if {$left == $core_x0} {
                lappend regions [list "sliver west" $left $strip_bottom $x0 $core_y1]
            } else {
                lappend regions [list "column [incr columns]" $left $strip_bottom $x0 $core_y1]
            }
        }
        set left [expr {max($left, $x1)}]
    }
    if {$core_x1 - $left > 2 * $macro_halo} {
        lappend regions [list "sliver east" $left $strip_bottom $core_x1 $core_y1]
    }
    if {[lsearch -glob -index 0 $regions sliver*] < 0} {
        puts [format "     %-22s %s" slivers "none, the outer strips stand at the core's edges"]
    }

    # Cell area counts fill, decap and antenna cells out. Capacity is the
    # area of the rows, so halos and other keep-outs count out too.
    set rows {}
    foreach row [$block getRows] {
        lappend rows [box_um [$row getBBox]]
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
            [expr {($x1 - $x0) * ($y1 - $y0)}]]
    }
    set total_area 0.0
    set total_cells 0.0
    set total_rows 0.0
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set capacity 0.0
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            set width [expr {min($rx1, $x1) - max($rx0, $x0)}]
            set height [expr {min($ry1, $y1) - max($ry0, $y0)}]
            if {$width > 0 && $height > 0} {
                set capacity [expr {$capacity + $width * $height}]
            }
        }
        set used 0.0
        foreach cell $cells {
            lassign $cell x y cell_area
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set used [expr {$used + $cell_area}]
            }
        }
        if {$capacity <= 0} {
            result 0 $name "no rows"
            continue
        }
        set density [expr {$used / $capacity}]
        result [expr {$density <= $place_density}] $name \
            [format "%.0f,%.0f %.0f,%.0f um: cells %.0f um2, utilization %.1f%%, rows %.1f%% full (at most %.0f%%)" \
                $x0 $y0 $x1 $y1 $used [expr {100 * $used / $area}] [expr {100 * $density}] \
                [expr {100 * $place_density}]]
        set total_area [expr {$total_area + $area}]
        set total_cells [expr {$total_cells + $used}]
        set total_rows [expr {$total_rows + $capacity}]
    }
    if {[llength $cells] == 0} {
        error "no standard cells placed"
    }
    puts [format "     %-22s cells %.0f um2, utilization %.1f%% of %.0f um2, rows %.1f%% full" all \
        $total_cells [expr {100 * $total_cells / $total_area}] $total_area [expr {100 * $total_cells / $total_rows}]]
} else {
    # Partitions by master; each an outline of 1.6:1. Channels lie between
    # partitions side by side, which share part of their height.
    set partitions [insts_of [list $partition]]
    if {[llength $partitions] != [dict size $partition_slots]} {
        error "[llength $partitions] instances of $partition, [dict size $partition_slots] expected"
    }
    foreach inst $partitions {
        shape "shape [$inst getName]" [box_um [$inst getBBox]]
    }
    set channel_max 30.0
    set channels 0
    foreach west $partitions {
        lassign [box_um [$west getBBox]] wx0 wy0 wx1 wy1
        set nearest ""
        foreach east $partitions {
            lassign [box_um [$east getBBox]] ex0 ey0 ex1 ey1
            if {$east eq $west || $ex0 < $wx1 - 0.001 || min($wy1, $ey1) <= max($wy0, $ey0)} {
                continue
            }
            if {$nearest eq "" || $ex0 < [lindex $nearest 1]} {
                set nearest [list $east $ex0]
            }
        }
        if {$nearest ne ""} {
            lassign $nearest east ex0
            set width [expr {$ex0 - $wx1}]
            result [expr {$width <= $channel_max}] "channel [$west getName]/[$east getName]" \
                [format "%.2f um wide (at most %.0f um)" $width $channel_max]
            incr channels
        }
    }
    if {$channels == 0} {
        error "no partitions side by side"
    }
}

if {$items == 0} {
    error "nothing checked"
}
puts [expr {$failures ? "REGION CHECK FAIL ($failures of $items)" : "REGION CHECK PASS ($items items)"}]
exit [expr {$failures ? 1 : 0}]
