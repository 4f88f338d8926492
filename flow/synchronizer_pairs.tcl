# A synchronizer's two stages with nothing between them
#
# Sign-off's crossings check wants a synchronizer's first stage to drive its
# own second stage and nothing else, and a cell between the two stages
# takes from the time that the first stage has to settle. A first stage is
# a flop named NAME.stage1 (sync_bit and reset_sync alike). The top's
# stages that add or size cells (placement, the tree, routing, the ECO and
# its shift rounds, the hold and load stages) run their repairs inside
# keeping_synchronizer_pairs, which holds every first stage's output net
# dont_touch, so that no repair buffer or delay cell is put on it; the
# stages that insert delay cells at chosen pins leave out a pin on such a
# net (without_synchronizer_pins).

# Output nets of every first stage in the block
proc synchronizer_first_stage_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {\.stage1\$} [$inst getName]]} {
            continue
        }
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            lappend nets [$q getNet]
        }
    }
    return $nets
}

# Names of the first stages' output nets
proc synchronizer_net_names {} {
    set names {}
    foreach net [synchronizer_first_stage_nets] {
        dict set names [$net getName] 1
    }
    return $names
}

# The {name pin} dict of STA pins without those on a first stage's output
# net; each one left out is printed
proc without_synchronizer_pins {pins} {
    set names [synchronizer_net_names]
    set kept {}
    dict for {name pin} $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $names [get_full_name $net]]} {
            puts "synchronizer pair kept: no cell ahead of $name"
            continue
        }
        dict set kept $name $pin
    }
    return $kept
}

# Runs body in the caller with every first stage's output net held
# dont_touch (the resizer reads the database's flag), and restores each
# net's flag however the body ends
proc keeping_synchronizer_pairs {body} {
    set nets [synchronizer_first_stage_nets]
    if {[llength $nets] == 0} {
        error "keeping_synchronizer_pairs: the block has no synchronizer first stage"
    }
    set held {}
    foreach net $nets {
        lappend held [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
    set code [catch {uplevel 1 $body} result options]
    foreach net $nets flag $held {
        $net setDoNotTouch $flag
    }
    return -options $options $result
}

# The other stage's clock pin of the pair that a flop's clock pin (an odb
# iterm) belongs to, if both stages hang on the same clock net; else ""
proc synchronizer_clock_partner {clock_iterm} {
    set inst [$clock_iterm getInst]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set partners {}
    if {[regexp {\.stage1\$} [$inst getName]]} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            foreach iterm [[$q getNet] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                    lappend partners [$iterm getInst]
                }
            }
        }
    } else {
        set d [$inst findITerm D]
        if {$d ne "NULL" && [$d getNet] ne "NULL"} {
            foreach iterm [[$d getNet] getITerms] {
                if {[$iterm isOutputSignal] && [regexp {\.stage1\$} [[$iterm getInst] getName]]} {
                    lappend partners [$iterm getInst]
                }
            }
        }
    }
    set partners [lsort -unique $partners]
    if {[llength $partners] != 1} {
        return ""
    }
    set partner [[lindex $partners 0] findITerm CLK]
    if {$partner eq "NULL" || [$partner getNet] ne $net} {
        return ""
    }
    return $partner
}
