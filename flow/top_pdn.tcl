# Top power grid: Metal1 rails, TopMetal1 over the spine and under the taps,
# TopMetal2 over everything, joined to the partitions' TopMetal1 pins
source $::env(FLOW_DIR)/load.tcl
load_stage_input

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Columns of the floorplan, from the placed partitions
set die [[block] getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set west_x0 $die_width
set west_x1 0.0
set east_x0 $die_width
set east_x1 0.0
foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {$x0 < $die_width / 2} {
        set west_x0 [expr {min($west_x0, $x0)}]
        set west_x1 [expr {max($west_x1, $x1)}]
    } else {
        set east_x0 [expr {min($east_x0, $x0)}]
        set east_x1 [expr {max($east_x1, $x1)}]
    }
}
set feed_columns [dict create \
    margin_west [expr {$west_x0 / 2.0}] \
    channel [expr {($west_x1 + $east_x0) / 2.0}] \
    margin_east [expr {($east_x1 + $die_width) / 2.0}]]

# pdngen centres the first strap of a set on -offset, and a grid that
# starts with POWER puts VDD first.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 over the spine, one set of straps per partition column. The
# partitions themselves cut these straps, so they stay in the spine.
set width [dict get $spine_strap width]
set pitch [dict get $spine_strap pitch]
set first [dict get $spine_strap first]
foreach {x0 x1} [list $west_x0 $west_x1 $east_x0 $east_x1] {
    set pairs [expr {int(floor(($x1 - $x0 - 2 * $first - $pitch / 2) / $pitch)) + 1}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch \
        -offset [expr {$x0 + $first}] -spacing [expr {$pitch / 2 - $width}] \
        -number_of_straps $pairs
}

# feed straps in the margins and channels
set width [dict get $feed_strap width]
set offset [expr {([dict get $feed_strap spacing] + $width) / 2}]
# side of the column's centre on which each rail's feed strap stands
set feed_side {VDD -1 VSS 1}
dict for {name centre} $feed_columns {
    dict for {net side} $feed_side {
        add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $die_width -nets $net \
            -offset [expr {$centre + $side * $offset}] -number_of_straps 1
    }
}

# TopMetal2: whole pairs from the south edge to the north edge
set width [dict get $topmetal2_strap width]
set edge [dict get $topmetal2_strap edge]
set span [expr {$die_height - 2 * $edge - $width}]
set pairs [expr {int(round($span / [dict get $topmetal2_strap pitch] + 0.5))}]
set pitch [expr {round($span / ($pairs - 0.5) * 100) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset [expr {$edge + $width / 2}] \
    -spacing [expr {$pitch / 2 - $width}]

# Stacks from the rails are kept narrow, since under a wide feed strap in a
# channel they would close the Metal2 and Metal4 tracks that its signals run on.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Sample SRAMs: Metal5 across the upright Metal4 bars, up to TopMetal1
set width [dict get $sram_strap width]
set pitch [dict get $sram_strap pitch]
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $pitch \
    -offset [dict get $sram_strap first] -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Feed straps widened
set column_edges [dict create \
    margin_west [list 0.0 $west_x0] \
    channel [list $west_x1 $east_x0] \
    margin_east [list $east_x1 $die_width]]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set feed_width [dbu [dict get $feed_strap width]]
set clearance [dict get $feed_strap clearance]
set gap [dict get $feed_strap gap]
set feed_report {}
dict for {net_name side} $feed_side {
    set wire [lindex [[[block] findNet $net_name] getSWires] 0]
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box xMax] - [$box xMin] != $feed_width} {
                continue
            }
            dict for {column edges} $column_edges {
                lassign $edges x0 x1
                if {[$box xMin] < [dbu $x0] || [$box xMax] > [dbu $x1]} {
                    continue
                }
                set centre [expr {($x0 + $x1) / 2.0}]
                if {$side < 0} {
                    set from [dbu [expr {$x0 + $clearance}]]
                    set to [dbu [expr {$centre - $gap / 2.0}]]
                } else {
                    set from [dbu [expr {$centre + $gap / 2.0}]]
                    set to [dbu [expr {$x1 - $clearance}]]
                }
                set from [expr {min($from, [$box xMin])}]
                set to [expr {max($to, [$box xMax])}]
                if {$to - $from > $feed_width} {
                    odb::dbSBox_create $wire $topmetal1 $from [$box yMin] $to [$box yMax] STRIPE
                    lappend feed_report [format "%-4s %-12s %9.2f %9.2f" $net_name $column [um $from] [um $to]]
                }
            }
        }
    }
}

# Taps at the die edge
#
# Each rail has three taps on the south edge and three on the north, in the
# west margin, the channel and the east margin. The outer TopMetal2 strap of
# an edge runs the whole width, and TopMetal2 is the top metal, so the
# chip's ring could not reach the other rail's taps behind it. That strap is
# therefore cut around each of those taps, and the inner rail's strap is
# carried out to the edge through the gap. Each rail's tap stands over its
# own TopMetal1 feed strap (VDD's west of the column's centre, VSS's east),
# so that the cut never takes the outer strap's vias onto its feed strap:
# with the cut on a fixed side of each column, two VDD taps on the south
# edge and one VSS tap on the north lost them, and their current ran along
# the edge strap to the spine's narrow straps. The pdngen pins at the strap
# ends are removed.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set die_top [$die yMax]
set tap_offset [dbu 7.5]
set tap_gap [dbu 3.0]
set half [expr {[dbu $tap_size] / 2}]

set straps {}
foreach net_name {VDD VSS} {
    set found {}
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
                lappend found [list [$box yMin] [$box yMax]]
            }
        }
    }
    set found [lsort -integer -index 0 -unique $found]
    if {[llength $found] < 2} {
        error "$net_name has [llength $found] TopMetal2 straps"
    }
    dict set straps $net_name south [lindex $found 0]
    dict set straps $net_name north [lindex $found end]
}

# Shapes of one net on TopMetal2 lose the part inside x0..x1 over y0..y1,
# and its vias onto TopMetal2 there go.
proc cut_topmetal2 {net_name x0 y0 x1 y1} {
    global topmetal2
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [$via getTopLayer] eq $topmetal2} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box getTechLayer] ne $topmetal2} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            odb::dbSBox_destroy $box
            if {$bx0 < $x0} {
                odb::dbSBox_create $wire $topmetal2 $bx0 $by0 $x0 $by1 STRIPE
            }
            if {$bx1 > $x1} {
                odb::dbSBox_create $wire $topmetal2 $x1 $by0 $bx1 $by1 STRIPE
            }
        }
    }
}

set tap_boxes {}
foreach edge {south north} {
    if {$edge eq "south"} {
        set outer [expr {[lindex [dict get $straps VDD south] 0] < [lindex [dict get $straps VSS south] 0] ? "VDD" : "VSS"}]
    } else {
        set outer [expr {[lindex [dict get $straps VDD north] 1] > [lindex [dict get $straps VSS north] 1] ? "VDD" : "VSS"}]
    }
    set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]
    lassign [dict get $straps $outer $edge] outer_y0 outer_y1
    lassign [dict get $straps $inner $edge] inner_y0 inner_y1
    dict for {column centre} $feed_columns {
        set x [expr {[dbu $centre] + [dict get $feed_side $inner] * $tap_offset}]
        cut_topmetal2 $outer [expr {$x - $half - $tap_gap}] $outer_y0 [expr {$x + $half + $tap_gap}] $outer_y1
        if {$edge eq "south"} {
            dict set tap_boxes $inner $edge $column [list [expr {$x - $half}] 0 [expr {$x + $half}] $inner_y1]
        } else {
            dict set tap_boxes $inner $edge $column [list [expr {$x - $half}] $inner_y0 [expr {$x + $half}] $die_top]
        }
        set x [expr {[dbu $centre] + [dict get $feed_side $outer] * $tap_offset}]
        if {$edge eq "south"} {
            dict set tap_boxes $outer $edge $column [list [expr {$x - $half}] 0 [expr {$x + $half}] $outer_y1]
        } else {
            dict set tap_boxes $outer $edge $column [list [expr {$x - $half}] $outer_y0 [expr {$x + $half}] $die_top]
        }
    }
}

# A piece of an outer strap left beyond a cut with no via under it would
# hang free, so it goes.
foreach edge {south north} {
    foreach net_name {VDD VSS} {
        lassign [dict get $straps $net_name $edge] strap_y0 strap_y1
        set vias {}
        set pieces {}
        foreach wire [[[block] findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box yMax] <= $strap_y0 || [$box yMin] >= $strap_y1} {
                    continue
                }
                if {[$box isVia]} {
                    lappend vias [list [$box xMin] [$box xMax]]
                } elseif {[$box getTechLayer] eq $topmetal2} {
                    lappend pieces $box
                }
            }
        }
        foreach box $pieces {
            set joined 0
            foreach via $vias {
                lassign $via vx0 vx1
                if {$vx1 > [$box xMin] && $vx0 < [$box xMax]} {
                    set joined 1
                }
            }
            if {!$joined} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

set tap_report {}
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set bterm [[block] findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    dict for {edge columns} [dict get $tap_boxes $net_name] {
        dict for {column box} $columns {
            lassign $box x0 y0 x1 y1
            odb::dbSBox_create $wire $topmetal2 $x0 $y0 $x1 $y1 STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $topmetal2 $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            lappend tap_report [format "%-4s %-5s %-12s TopMetal2 %9.2f %9.2f %9.2f %9.2f" $net_name $edge $column \
                [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
}

# The inner rail's tap runs some 30 um from the die edge to its strap, over
# its own feed strap, which pdngen ends at that strap. The feed strap is
# carried on to the outer strap's edge, with vias up to the tap along the
# way, so that the current enters TopMetal1 at the edge rather than crowd
# through the tap's neck.
set edge_y0 [expr {min([lindex [dict get $straps VDD south] 0], [lindex [dict get $straps VSS south] 0])}]
set edge_y1 [expr {max([lindex [dict get $straps VDD north] 1], [lindex [dict get $straps VSS north] 1])}]
set via_rows {}
foreach net_name {VDD VSS} {
    set wire [lindex [[[block] findNet $net_name] getSWires] 0]
    set feed_boxes {}
    set feed_vias {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [$via getTopLayer] eq $topmetal2 && [$via getBottomLayer] eq $topmetal1} {
                    lappend feed_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[$box xMax] - [$box xMin] == $feed_width} {
                        set feed_via $via
                        lassign [$box getViaXY] via_x via_y
                        set via_dx [expr {$via_x - [$box xMin]}]
                        set via_dy [expr {$via_y - [$box yMin]}]
                        set via_height [expr {[$box yMax] - [$box yMin]}]
                    }
                }
            } elseif {[$box getTechLayer] eq $topmetal1 && [$box xMax] - [$box xMin] == $feed_width} {
                lappend feed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![info exists feed_via]} {
        error "no via between a $net_name feed strap and TopMetal2"
    }
    dict for {edge columns} [dict get $tap_boxes $net_name] {
        dict for {column box} $columns {
            lassign $box tap_x0 tap_y0 tap_x1 tap_y1
            foreach feed $feed_boxes {
                lassign $feed fx0 fy0 fx1 fy1
                if {$fx0 < $tap_x0 || $fx1 > $tap_x1 || $fy1 < $tap_y0 || $fy0 > $tap_y1} {
                    continue
                }
                if {$edge eq "south"} {
                    if {$fy0 > $edge_y0} {
                        odb::dbSBox_create $wire $topmetal1 $fx0 $edge_y0 $fx1 $fy0 STRIPE
                    }
                    set starts {}
                    for {set y0 $edge_y0} {$y0 + $via_height <= $tap_y1} {incr y0 $via_height} {
                        lappend starts $y0
                    }
                } else {
                    if {$fy1 < $edge_y1} {
                        odb::dbSBox_create $wire $topmetal1 $fx0 $fy1 $fx1 $edge_y1 STRIPE
                    }
                    set starts {}
                    for {set y1 $edge_y1} {$y1 - $via_height >= $tap_y0} {incr y1 -$via_height} {
                        lappend starts [expr {$y1 - $via_height}]
                    }
                }
                foreach y0 $starts {
                    set y1 [expr {$y0 + $via_height}]
                    set taken 0
                    foreach other $feed_vias {
                        lassign $other ox0 oy0 ox1 oy1
                        if {$ox1 > $fx0 && $ox0 < $fx1 && $oy1 > $y0 && $oy0 < $y1} {
                            set taken 1
                        }
                    }
                    if {$taken} {
                        continue
                    }
                    odb::dbSBox_create $wire $feed_via [expr {$fx0 + $via_dx}] [expr {$y0 + $via_dy}] STRIPE
                    lappend feed_vias [list $fx0 $y0 $fx1 $y1]
                    lappend via_rows [format "%-4s %-5s %-12s %9.2f %9.2f" $net_name $edge $column [um $y0] [um $y1]]
                }
            }
        }
    }
    unset feed_via
}

# Every supply pin, those of the partitions and SRAMs too, must reach the taps.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.unconnected.rpt
}

set report [open $stage_dir/taps.rpt w]
puts $report "net  edge  column       layer       x0 (um)   y0 (um)   x1 (um)   y1 (um)"
puts $report [join $tap_report "\n"]
puts $report "\nwidened feed straps, x0 and x1 (um)"
puts $report [join $feed_report "\n"]
puts $report "\nvias between a tap and its feed strap (um)"
puts $report [join $via_rows "\n"]
close $report
puts [exec cat $stage_dir/taps.rpt]

write_stage $top
