# Port diodes on the routed database: one antenna diode beside the first
# gate of each signal input and one at each output pin, and the changed nets
# routed again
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
# gate whatever the level above runs into the pin. Likewise a diode at each
# output pin protects the gates above, which share the lowest layers of the
# pin's net with the level's own wiring: a hold cell at the top on one output
# read 235.6 against 200 on Metal2, almost all of it this level's wire.
# Inputs that antenna repair already gave a diode keep it. The clock input is left
# to the checks, since its first gates are the tree's own buffers.
set skipped_inputs {clk}
set diode_master [[ord::get_db] findMaster $antenna_cell]
set masters [placed_masters]
global_route -start_incremental -allow_congestion

set diode_report {}
set diodes {}
set targets {}
set kept 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] ne "SIGNAL"} {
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
    if {[$bterm getIoType] eq "INPUT" && ![llength $gates]} {
        error "input [$bterm getName] reaches no gate"
    }
    if {$protected && [$bterm getIoType] eq "INPUT"} {
        incr kept
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lassign [lindex [lsort -integer -index 0 $gates] 0] distance iterm x y
        set beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
        lassign [list $pin_x $pin_y] x y
        set beside "pin"
    }
    set diode [odb::dbInst_create [block] $diode_master port_diode_[llength $diode_report]]
    lappend diodes $diode
    dict set targets [$diode getName] [list $x $y]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend diode_report [format "%-24s %-6s %-32s %8.2f %8.2f" [$bterm getName] \
        [string tolower [$bterm getIoType]] $beside [um $x] [um $y]]
}
global_connect

set moved [legalize_changed $masters]

set distances {}
set report_lines {}
foreach diode $diodes line $diode_report {
    lassign [dict get $targets [$diode getName]] target_x target_y
    lassign [[$diode findITerm A] getAvgXY] found x y
    set distance [um [expr {abs($x - $target_x) + abs($y - $target_y)}]]
    lappend distances $distance
    lappend report_lines [format "%s %8.1f  %s" $line $distance [$diode getName]]
}
set distances [lsort -real $distances]
check_placement -verbose
global_route -end_incremental -allow_congestion
lassign [route_in_detail] markers antenna_rounds antenna_nets

# The rows along the port edge are full, so legalization puts half the
# diodes more than 40 um from their gates. A net whose longer wire then
# breaks an antenna rule that repair cannot mend (llr_data[65], its diode
# 106 um away, read 232 against 200 on Metal4) loses the diodes of this
# stage and of its repairs, and is routed again without them.
proc antenna_report_nets {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    return $names
}
set dropped {}
set dropped_nets {}
if {$antenna_nets} {
    global_route -start_incremental -allow_congestion
    foreach name [antenna_report_nets $stage_dir/antenna.rpt] {
        set net [[block] findNet $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getMaster] eq $diode_master && ![dict exists $masters [$inst getName]]} {
                lappend dropped [$inst getName]
                odb::dbInst_destroy $inst
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend dropped_nets $name
    }
    global_route -end_incremental -allow_congestion
    lassign [route_in_detail] markers antenna_rounds antenna_nets
}

# A stage that fails keeps its database aside, so that make runs it again.
if {$markers || $antenna_nets} {
    write_db $stage_dir/${top}_rejected.odb
} else {
    write_stage $top
}

set summary [open $stage_dir/summary.rpt w]
puts $summary "port_diodes [llength $diode_report]"
puts $summary "ports_with_diodes_before $kept"
puts $summary "moved_cells $moved"
puts $summary "nets_without_diodes [llength $dropped_nets] $dropped_nets"
puts $summary "diodes_taken_out [llength $dropped] $dropped"
puts $summary [format "diode_to_gate_um median %.1f worst %.1f" [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "port                     kind   beside                             x (um)   y (um)  distance  diode"
puts $summary [join $report_lines "\n"]
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "port diodes left $markers markers and $antenna_nets antenna nets"
}
