# Antenna figures of a level's pins, added to its abstract LEF

# Gate and diffusion areas of every master pin in the given LEF files, as a
# dict {master pin} -> {gate {area layer} diff {area layer}}. A pin with
# entries on several layers (the SRAMs' BIST enables, sg13g2_sdfbbp_1 D)
# gives each layer the area reached from it, so its largest is the pin's
# whole area.
proc read_antenna_figures {paths} {
    set figures {}
    foreach path $paths {
        set handle [open $path]
        set macro ""
        set pin ""
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set macro $name
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" &&
                      [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> kind area layer]} {
                if {![string is double -strict $area]} {
                    close $handle
                    error "$path: $macro $pin: unreadable antenna area '$area'"
                }
                set kind [string tolower $kind]
                set key [list $macro $pin]
                set known [expr {[dict exists $figures $key] && [dict exists [dict get $figures $key] $kind]}]
                if {!$known || $area > [lindex [dict get $figures $key $kind] 0]} {
                    dict set figures $key $kind [list $area $layer]
                }
            }
        }
        close $handle
    }
    return $figures
}

# Metal area of a net's routed wire per routing layer, in square microns:
# each segment's length and one width for its end extensions, times its
# width. Via enclosures and patches are left out.
proc net_metal_areas {net} {
    set areas {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last ""
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) +
                                      abs([lindex $point 1] - [lindex $last 1])}]
                    if {$length > 0} {
                        set name [$layer getName]
                        set area [expr {[um [expr {$length + $width}]] * [um $width]}]
                        if {[dict exists $areas $name]} {
                            set area [expr {[dict get $areas $name] + $area}]
                        }
                        dict set areas $name $area
                    }
                }
                set last $point
            }
    }
    return $areas
}

# Each signal pin of the block gets the metal area of its net's wire per
# layer and the gate and diffusion areas that the net reaches inside the
# level, written into its PIN block of the LEF after DIRECTION and USE. Any pin or instance pin that cannot be resolved
# stops the run.
proc add_antenna_figures {lef_path cell_lefs} {
    set figures [read_antenna_figures $cell_lefs]
    set tech [ord::get_db_tech]

    # areas and lowest layer per port
    set lines {}
    set unresolved {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend unresolved "$port: no net"
            continue
        }
        set sums {gate 0.0 diff 0.0}
        set layers {gate {} diff {}}
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set master [[$mterm getMaster] getName]
            set key [list $master [$mterm getName]]
            set found 0
            foreach kind {gate diff} {
                if {[dict exists $figures $key $kind]} {
                    lassign [dict get $figures $key $kind] area layer
                    dict set sums $kind [expr {[dict get $sums $kind] + $area}]
                    dict lappend layers $kind $layer
                    set found 1
                }
            }
            if {!$found} {
                lappend unresolved "$port: [[$iterm getInst] getName]/[$mterm getName] ($master) has no antenna area in any LEF read"
            }
        }
        # Unused inputs (s_axis_tdata[31:22] at the top) keep no figures.
        if {[$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
            puts "antenna figures: $port has no load inside [[ord::get_db_block] getName]"
        } elseif {[$bterm getIoType] eq "INPUT" && [dict get $sums gate] == 0.0} {
            lappend unresolved "$port: input reaches no gate"
        }
        if {[$bterm getIoType] eq "OUTPUT" && [dict get $sums diff] == 0.0} {
            lappend unresolved "$port: output reaches no diffusion"
        }

        set text {}
        set metal [net_metal_areas $net]
        foreach layer [$tech getLayers] {
            if {[dict exists $metal [$layer getName]]} {
                lappend text [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" \
                    [dict get $metal [$layer getName]] [$layer getName]]
            }
        }
        foreach kind {diff gate} keyword {ANTENNADIFFAREA ANTENNAGATEAREA} indent {"    " "      "} {
            if {[dict get $sums $kind] == 0.0} {
                continue
            }
            if {$kind eq "gate"} {
                lappend text "    ANTENNAMODEL OXIDE1 ;"
            }
            set lowest ""
            foreach name [lsort -unique [dict get $layers $kind]] {
                set layer [$tech findLayer $name]
                if {$name eq "" || $layer eq "NULL"} {
                    lappend unresolved "$port: antenna area on unknown layer '$name'"
                    continue
                }
                if {$lowest eq "" || [$layer getRoutingLevel] < [[$tech findLayer $lowest] getRoutingLevel]} {
                    set lowest $name
                }
            }
            lappend text [format "%s%s %.4f LAYER %s ;" $indent $keyword [dict get $sums $kind] $lowest]
        }
        dict set lines $port $text
    }
    if {[llength $unresolved]} {
        foreach problem $unresolved {
            puts "antenna figures: $problem"
        }
        set ports [lsort -unique [lmap problem $unresolved {lindex [split $problem :] 0}]]
        error "antenna figures: [llength $ports] pin(s) of [[ord::get_db_block] getName] unresolved"
    }

    # insertion into the PIN blocks
    set handle [open $lef_path]
    set source [read $handle]
    close $handle
    set output {}
    set pin ""
    set pending 0
    set written {}
    foreach line [split $source "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set pending [dict exists $lines $pin]
        } elseif {$pending && ![regexp {^\s*(DIRECTION|USE)\s} $line]} {
            lappend output {*}[dict get $lines $pin]
            lappend written $pin
            set pending 0
        }
        lappend output $line
    }
    set missing {}
    foreach port [dict keys $lines] {
        if {$port ni $written} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        error "antenna figures: no PIN block in $lef_path for [join $missing {, }]"
    }
    set handle [open $lef_path w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    puts "antenna figures: [llength [lsearch -all -not -exact [dict values $lines] {}]] pins of [[ord::get_db_block] getName] written to $lef_path"
}
