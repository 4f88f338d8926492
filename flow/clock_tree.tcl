# The partition's clock tree, built here rather than by the tree builder.
#
# The tree builder of release 1.1 gave each clock gate's registers an H-tree
# of binary levels, one buffer a level however short the branch, and then
# balanced every gated tree against the slowest with chains of delay buffers
# (307 of them, 27 ahead of some gates, 43 ahead of the reset
# synchronizer). Its registers saw clk 4.4 ns after the pin at the slow
# corner, through up to 26 buffers. Liberty's fanout limit of 8 needs only
# ceil(log8 N) levels for N sinks. Here each clock net gets one buffer
# beside its driver, and below it its sinks are cut into at most 8 parts,
# each part into at most 8 again, level by level, with a buffer at the
# centre of each part, so that the parts nest and every branch stays in its
# region. Every gate's tree gets as many levels as the largest needs, so
# that the gated trees come out nearly equal by construction; tree_balance
# then pads the early ones to the latest.

# Pin position of an iterm in dbu, the cell's centre where it has no shapes
proc tree_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The two columns between the strips, as {strip_bottom west_edge east_edge}
# in dbu: a net with sinks in both must cross under the middle strip. A
# level without such columns sets tree_column_edges to an empty list.
proc tree_columns {} {
    global macro_halo
    set spans {}
    set strip_bottom [[[block] getCoreArea] yMax]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
        set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    }
    set spans [lsort -integer -index 0 $spans]
    set edges {}
    for {set index 1} {$index < [llength $spans]} {incr index} {
        set left [lindex $spans [expr {$index - 1}] 1]
        set right [lindex $spans $index 0]
        # a gap of two halos or less holds no rows: macros back to back
        if {$right - $left > [dbu [expr {2 * $macro_halo}]]} {
            lappend edges $left $right
        }
    }
    if {[llength $edges] != 4} {
        error "expected two columns between the strips"
    }
    return [list $strip_bottom [lindex $edges 1] [lindex $edges 2]]
}

# Which columns a list of {x y ...} has points in: none, west, east or both
proc tree_columns_of {points} {
    global tree_column_edges
    if {![llength $tree_column_edges]} {
        return none
    }
    lassign $tree_column_edges strip_bottom west_edge east_edge
    set west 0
    set east 0
    foreach point $points {
        lassign $point x y
        if {$y > $strip_bottom && $x < $west_edge} {
            set west 1
        } elseif {$y > $strip_bottom && $x > $east_edge} {
            set east 1
        }
    }
    return [lindex {none west east both} [expr {$west + 2 * $east}]]
}

# The row at the band's top, where the crossing buffers stand too
proc tree_band_y {} {
    global tree_column_edges tree_keepout
    return [expr {[lindex $tree_column_edges 0] - [dbu $tree_keepout] - [dbu 7.56]}]
}

# Cuts a list of {x y iterm} into the given number of groups of nearly equal
# size, halving along the wider spread each time. The order of equal
# coordinates is that of the input, so the cut repeats exactly.
proc tree_split {points parts} {
    if {$parts <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide_x >= $wide_y ? 0 : 1}] $points]
    set first [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $parts))}]
    set cut [expr {max(1, min([llength $sorted] - 1, $cut))}]
    return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [tree_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# A point in the core and outside every macro and its keep-out
# (tree_keepout, um), nearest to x y
# (dbu). A cluster whose sinks face each other across a strip has its
# centre on the SRAM; the legalizer would move its buffer far.
proc tree_free_point {x y} {
    global tree_keepout
    set core [[block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [dbu 10], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [dbu 4], $y))}]
    set halo [dbu $tree_keepout]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $halo}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_min [expr {[$box yMin] - $halo}]
        set y_max [expr {[$box yMax] + $halo}]
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
            continue
        }
        set moves {}
        if {$x_min - [dbu 10] >= [$core xMin]} {
            lappend moves [list [expr {$x - $x_min + [dbu 10]}] [expr {$x_min - [dbu 10]}] $y]
        }
        if {$x_max + [dbu 10] <= [$core xMax]} {
            lappend moves [list [expr {$x_max - $x}] $x_max $y]
        }
        if {$y_min - [dbu 4] >= [$core yMin]} {
            lappend moves [list [expr {$y - $y_min + [dbu 4]}] $x [expr {$y_min - [dbu 4]}]]
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Buffers that earlier stages put on clock nets (the placement's crossing
# buffers) come out, their loads joined to their input's net, so that the
# tree is built over the true sinks. Returns the number removed.
proc tree_unbuffer {} {
    set removed 0
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

# Input capacitance of a pin in fF, from the slow corner's Liberty
proc tree_pin_cap {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
        return 5.0
    }
    return [expr {[$port capacitance NULL max] * 1e15}]
}

# Sizes a tree buffer: the smallest of the list whose load limit covers its
# load, a star of wire to its loads (0.7 of its length, at the estimate's
# 0.145 fF a um) and their pins, in fF
proc tree_size {inst} {
    global tree_buffer_loads
    set output [[$inst findITerm X] getNet]
    lassign [tree_point [$inst findITerm X]] x y
    set wire 0
    set pins 0.0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [tree_point $iterm] load_x load_y
        incr wire [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set pins [expr {$pins + [tree_pin_cap $iterm]}]
    }
    set load [expr {0.7 * [um $wire] * 0.145 + $pins}]
    foreach {master limit} $tree_buffer_loads {
        if {$load <= $limit} {
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# A tree buffer at x y (dbu; outside the macros) with its output net.
# Returns {inst net}.
proc tree_buffer {x y} {
    global tree_buffer_loads
    lassign [tree_free_point $x $y] x y
    set index [incr ::tree_buffer_count]
    set master [[ord::get_db] findMaster [lindex $tree_buffer_loads 0]]
    set buffer [odb::dbInst_create [block] $master clkbuf_tree_$index]
    set net [odb::dbNet_create [block] clknet_tree_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

# Hangs the points ({x y iterm}) on the net through exactly the given
# number of buffer levels, as few buffers a level as the fanout allows, each
# at the centre of its part. Parts nest, so every branch stays in its
# region. Returns the number of buffers.
proc tree_down {net points depth} {
    global tree_fanout tree_column_edges
    if {$depth == 0} {
        foreach point $points {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        return 0
    }
    # Each buffer on this net takes at most fanout^depth sinks below it.
    set capacity [expr {pow($tree_fanout, $depth)}]
    # Sinks in both columns are cut under the middle strip first, each side
    # into the parts that its own count needs, and the parts' buffers stand
    # at the band's top below their column, so that this net stays in the
    # band and each part's net in one column, and no crossing buffer is
    # needed.
    set both [expr {[tree_columns_of $points] eq "both"}]
    if {$both} {
        lassign $tree_column_edges strip_bottom west_edge east_edge
        set west {}
        set east {}
        foreach point $points {
            if {[lindex $point 0] < ($west_edge + $east_edge) / 2} {
                lappend west $point
            } else {
                lappend east $point
            }
        }
        set groups {}
        foreach side [list $west $east] {
            if {[llength $side]} {
                set groups [concat $groups [tree_split $side \
                    [expr {int(ceil([llength $side] / $capacity))}]]]
            }
        }
    } else {
        set groups [tree_split $points [expr {int(ceil([llength $points] / $capacity))}]]
    }
    if {[llength $groups] > $tree_fanout} {
        error "[llength $points] sinks need [llength $groups] parts below [$net getName], over the fanout of $tree_fanout"
    }
    set built 0
    foreach group $groups {
        lassign [tree_centre $group] x y
        if {$both && [tree_columns_of $group] ne "none"} {
            set y [tree_band_y]
        }
        lassign [tree_buffer $x $y] inst output
        [$inst findITerm A] connect $net
        incr built [tree_down $output $group [expr {$depth - 1}]]
        tree_size $inst
        incr built
    }
    return $built
}

proc tree_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Levels that a tree of this many sinks needs below the buffer beside its
# driver
proc tree_levels {sinks} {
    global tree_fanout
    set levels 0
    set capacity 1
    while {$capacity * $tree_fanout < $sinks} {
        set capacity [expr {$capacity * $tree_fanout}]
        incr levels
    }
    return $levels
}

# Builds the tree of one clock net: a buffer beside the driver, and below
# it the sinks through the given levels. Returns the number of buffers and
# the top buffer's input pin.
proc tree_build {net sinks levels} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [tree_point $driver] driver_x driver_y
    } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
    }
    set points {}
    foreach iterm $sinks {
        lappend points [list {*}[tree_point $iterm] $iterm]
    }
    lassign [tree_buffer $driver_x $driver_y] top output
    set built [tree_down $output $points $levels]
    [$top findITerm A] connect $net
    tree_size $top
    return [list [incr built] [$top findITerm A]]
}

# Clock-tree sinks of a net: register and gate clock pins
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock gates, a dict of gate instance name to its GCLK net, and the nets
# of the gates' registers, in database order
proc clock_gates {master} {
    set gates {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} {
                dict set gates [$inst getName] $net
            }
        }
    }
    return $gates
}

# Mean clock arrival at the slow corner over the given clock pins, in ns
proc tree_mean_arrival {iterms} {
    sta::worst_slack -max
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [tree_pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# A padding cell ahead of the given pins, which move from their net to its
# output. Returns its input pin.
proc tree_padding_cell {master iterms} {
    set upstream [[lindex $iterms 0] getNet]
    lassign [tree_point [lindex $iterms 0]] x y
    set index [incr ::tree_padding_count]
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clock_balance_$index]
    set net [odb::dbNet_create [block] clock_balance_net_$index]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    $input connect $upstream
    $cell setLocation {*}[tree_free_point $x $y]
    $cell setPlacementStatus PLACED
    return $input
}

# Brings each group's mean register arrival up to the latest group's, less
# the tolerance, by padding cells ahead of the group's head pins. The target
# is the latest mean before any padding, held through the passes: taken
# afresh each pass, it rose with every cell that came out longer than its
# nominal delay. A group is
# a dict with name, head (the pins where padding goes in) and registers.
# Each pass adds at most one cell a group, the longest of tree_padding
# whose nominal delay fits the gap, and times the design again. Returns the
# groups with their final means, and the number of cells.
proc tree_balance {groups tolerance passes} {
    global tree_padding
    set added 0
    set target ""
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set means {}
        foreach group $groups {
            lappend means [tree_mean_arrival [dict get $group registers]]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$means]
        }
        set changed 0
        set index 0
        foreach group $groups mean $means {
            set gap [expr {$target - $mean}]
            set chosen ""
            foreach {master delay} $tree_padding {
                if {$gap - $delay >= $tolerance / 2 && $gap > $tolerance} {
                    set chosen $master
                    break
                }
            }
            if {$chosen ne ""} {
                lset groups $index [dict replace $group head [list [tree_padding_cell $chosen [dict get $group head]]]]
                incr added
                set changed 1
            }
            incr index
        }
        if {!$changed} {
            break
        }
    }
    estimate_parasitics -placement
    set result {}
    foreach group $groups {
        lappend result [dict get $group name] [tree_mean_arrival [dict get $group registers]]
    }
    return [list $result $added]
}

# Clock arrival of one pin at the slow corner (the only one where a
# session has one), in ns
proc tree_pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $::clock_port]
    if {[dict exists $corners slow]} {
        return [expr {[dict get $corners slow] * 1e9}]
    }
    if {[dict size $corners] != 1} {
        error "no slow corner among [dict keys $corners]"
    }
    return [expr {[lindex $corners 1] * 1e9}]
}

# The tree by gate level at the slow corner: each gate's arrival at its
# clock pin, and its registers' count and mean, earliest and latest
# arrival; then the cells that drive clock nets, by master, gates apart.
proc tree_report {path groups} {
    global clock_gate_master
    sta::worst_slack -max
    set channel [open $path w]
    puts $channel [format "%-58s %7s %5s %7s %7s %7s" group gate regs mean earliest latest]
    set all {}
    foreach group $groups {
        set name [dict get $group name]
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $clock_gate_master} {
            set gate [format "%7.3f" [tree_pin_arrival [$inst findITerm CLK]]]
        } else {
            set gate "      -"
        }
        set arrivals {}
        foreach iterm [dict get $group registers] {
            lappend arrivals [tree_pin_arrival $iterm]
        }
        lappend all {*}$arrivals
        puts $channel [format "%-58s %s %5d %7.3f %7.3f %7.3f" $name $gate [llength $arrivals] \
            [expr {[tree_sum $arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    puts $channel [format "%-58s %7s %5d %7.3f %7.3f %7.3f" "all registers" "" [llength $all] \
        [expr {[tree_sum $all] / [llength $all]}] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    set masters {}
    set cells 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict incr masters [$master getName]
                incr cells
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    dict for {master count} $masters {
        puts $channel [format "cells %-24s %5d" $master $count]
    }
    puts $channel [format "clock_tree_cells %d area %.0f um2 (clock gates apart)" $cells $area]
    close $channel
    return $cells
}

proc tree_sum {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return $sum
}
