# Port diodes, placed with the cells before any route: one antenna diode
# beside the first gate of each signal input and one at each output pin,
# legalized together with every other cell, so that the port rows make
# room for them.
#
# The level above joins each input on its own wiring, which a diode there
# protects only from the layer on which it joins. A diode beside the first
# gate inside the level, joined on the lowest routing layer, protects that
# gate whatever the level above runs into the pin. Likewise a diode at each
# output pin protects the gates above, which share the lowest layers of the
# pin's net with the level's own wiring: a hold cell at the top on one output
# read 235.6 against 200 on Metal2, almost all of it this level's wire.
# Release 1.1 added them on the routed database, where the full rows along
# the port edge left half of them more than 44 um from their gates and
# llr_data[65] without one. The clock input is left to the checks, since
# its first gate is the root clock gate beside the pin.

# Adds the diodes where they belong; the caller legalizes. Returns the
# number of diodes.
proc add_port_diodes {skipped_inputs} {
    global antenna_cell
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set count 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] ne "SIGNAL" ||
            [$bterm getName] in $skipped_inputs} {
            continue
        }
        lassign [port_diode_target $bterm] x y beside
        set diode [odb::dbInst_create [block] $diode_master port_diode_$count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
    }
    global_connect
    return $count
}

# Where a port's diode belongs: beside the input's first gate, the one
# nearest the pin, or at the output's pin. Returns {x y what} in dbu.
proc port_diode_target {bterm} {
    global antenna_cell
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        error "port [$bterm getName] has no placed pin"
    }
    if {[$bterm getIoType] ne "INPUT"} {
        return [list $pin_x $pin_y pin]
    }
    set gates {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            lassign [$iterm getAvgXY] found x y
            lappend gates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y \
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $gates]} {
        error "input [$bterm getName] reaches no gate"
    }
    return [lrange [lindex [lsort -integer -index 0 $gates] 0] 1 3]
}

# Each port diode's distance from where it belongs, as the design stands
# now, into a report. Returns {count median largest} (um); a signal port
# without a diode counts as missing.
proc report_port_diodes {path skipped_inputs} {
    global antenna_cell
    set lines {}
    set distances {}
    set missing {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] ne "SIGNAL" ||
            [$bterm getName] in $skipped_inputs} {
            continue
        }
        set diode ""
        foreach iterm [$net getITerms] {
            if {[string match port_diode_* [[$iterm getInst] getName]]} {
                set diode $iterm
            }
        }
        if {$diode eq ""} {
            lappend missing [$bterm getName]
            continue
        }
        lassign [port_diode_target $bterm] x y beside
        lassign [$diode getAvgXY] found diode_x diode_y
        set distance [um [expr {abs($diode_x - $x) + abs($diode_y - $y)}]]
        lappend distances $distance
        lappend lines [format "%-24s %-6s %-40s %8.1f" [$bterm getName] \
            [string tolower [$bterm getIoType]] $beside $distance]
    }
    set sorted [lsort -real $distances]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set largest [lindex $sorted end]
    set channel [open $path w]
    puts $channel [format "port_diodes %d, distance from the first gate or pin median %.1f um, largest %.1f um" \
        [llength $distances] $median $largest]
    puts $channel "ports_without_diode [llength $missing] $missing"
    puts $channel "port                     kind   beside                                   distance"
    puts $channel [join $lines "\n"]
    close $channel
    return [list [llength $distances] $median $largest [llength $missing]]
}
