# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM macro grids
source $::env(FLOW_DIR)/load.tcl
load_stage_input

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The TopMetal1 straps are the level's supply pins. pdngen
# centres the first strap of a pair on -offset, counted from the core's
# edge, and starts with VSS unless -starts_with says otherwise, so the
# setting's first is the first VDD strap's centre.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer strap} [list Metal5 $metal5_strap TopMetal1 $topmetal1_strap] {
    set width [dict get $strap width]
    set pitch [dict get $strap pitch]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -starts_with POWER \
        -offset [dict get $strap first] -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Turned by 90 degrees, each SRAM's Metal4 supply bars run east to west
# under the TopMetal1 straps, so a stack of vias joins them at every
# crossing. Metal5 over the strips is left to these stacks.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# pdngen also makes pin shapes of the rails and Metal5 straps that reach
# the die's edge. Only the TopMetal1 straps are to be the level's supply
# pins, so each supply pin is made again from those shapes alone.
foreach name {VDD VSS} {
    foreach bterm [[[block] findNet $name] getBTerms] {
        foreach pin [$bterm getBPins] {
            set keep {}
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] in $supply_pin_layers} {
                    lappend keep [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax]]
                }
            }
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $keep {
                odb::dbBox_create $pin {*}$shape
            }
            $pin setPlacementStatus $status
        }
    }
}

# Every supply pin, those of the SRAMs too, must reach the level's pins.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.unconnected.rpt
}

write_stage $top
