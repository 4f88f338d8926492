# Input diodes on the routed database: one antenna diode beside the first
# gate of each signal input, and the changed nets routed again
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
load_stage_input
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}

# The level above joins each input on its own wiring, which a diode there
# protects only from the layer on which it joins. A diode beside the first
# gate inside the level, joined on the lowest routing layer, protects that
# gate whatever the level above runs into the pin. Nets that antenna repair
# already gave a diode keep it. The clock input is left to the checks, since
# its first gates are the tree's own buffers.
set skipped_inputs {clk}
set diode_master [[ord::get_db] findMaster $antenna_cell]
set masters [placed_masters]
global_route -start_incremental -allow_congestion

set diode_report {}
set kept 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getName] in $skipped_inputs} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        error "input [$bterm getName] has no placed pin"
    }
    set gates {}
    set protected 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[[$iterm getInst] getMaster] eq $diode_master} {
            set protected 1
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend gates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm $x $y]
        }
    }
    if {![llength $gates]} {
        error "input [$bterm getName] reaches no gate"
    }
    if {$protected} {
        incr kept
        continue
    }
    lassign [lindex [lsort -integer -index 0 $gates] 0] distance iterm x y
    set diode [odb::dbInst_create [block] $diode_master input_diode_[llength $diode_report]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend diode_report [format "%-24s %-32s %8.2f %8.2f" [$bterm getName] \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [um $x] [um $y]]
}
global_connect

set moved [legalize_changed $masters]
check_placement -verbose
global_route -end_incremental -allow_congestion
lassign [route_in_detail] markers antenna_rounds antenna_nets

write_stage $top

set summary [open $stage_dir/summary.rpt w]
puts $summary "input_diodes [llength $diode_report]"
puts $summary "inputs_with_diodes_before $kept"
puts $summary "moved_cells $moved"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "input                    first gate                          x (um)   y (um)"
puts $summary [join $diode_report "\n"]
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "input diodes left $markers markers and $antenna_nets antenna nets"
}
