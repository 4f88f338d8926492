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
dict for {name centre} $feed_columns {
    foreach {net side} {VDD -1 VSS 1} {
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

# Taps: each rail's supply pin is six squares of TopMetal2, on its first
# and last strap, over the feed straps of the margins and the channel.
# The pins that pdngen put at every strap end on the die edge are removed.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set tap_report {}
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    if {[llength $straps] < 2} {
        error "$net_name has [llength $straps] TopMetal2 straps"
    }
    set bterm [[block] findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach strap [list [lindex $straps 0] [lindex $straps end]] {
        lassign $strap y0 y1
        foreach column $tap_columns {
            set x [dbu [dict get $feed_columns $column]]
            set half [expr {[dbu $tap_size] / 2}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $topmetal2 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
            $pin setPlacementStatus FIRM
            lappend tap_report [format "%-4s TopMetal2 %9.2f %9.2f" $net_name [um $x] [um [expr {($y0 + $y1) / 2}]]]
        }
    }
}

# Every supply pin, those of the partitions and SRAMs too, must reach the taps.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.unconnected.rpt
}

set report [open $stage_dir/taps.rpt w]
puts $report "net  layer     x (um)    y (um)"
puts $report [join $tap_report "\n"]
close $report
puts [exec cat $stage_dir/taps.rpt]

write_stage $top
