# Steps that the ECO stages of both levels share

# Each placed cell's master and status before an ECO's edits
proc placed_masters {} {
    set masters {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
        }
    }
    return $masters
}

# Legalization in which only new and resized cells move, since a cell that
# moves loses its wires. Every other cell is locked for it and gets its own
# status back. Returns the number of cells that could move.
proc legalize_changed {masters} {
    set locked {}
    set moved 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]} {
            lassign [dict get $masters $name] master status
            if {$master eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
            } else {
                $inst setPlacementStatus PLACED
                incr moved
            }
            lappend locked [list $inst $status]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            incr moved
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    return $moved
}

# Corners whose setup or hold misses, from report_corner_timing's figures
proc timing_misses {figures} {
    set misses 0
    dict for {corner values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        if {$setup_wns < 0 || $hold_wns < 0} {
            incr misses
        }
    }
    return $misses
}
