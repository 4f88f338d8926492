# ECO on the routed database: hold and setup repaired on the extracted
# wires, the changed nets routed again in detail, antennas repaired
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
load_corners_input
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
}

# The routed wires' extraction, made in a session of its own. The repairs
# time unchanged nets on it. A net that they add has only its pins' load
# until it is routed, so new drivers are sized by hand (size_new_drivers).
read_corner_spef $::env(SPEF)
set before_figures [report_corner_timing $stage_dir/timing_before.rpt]

# The repair reads the sign-off corners' extraction, so its margins cover
# only the nets that it changes.
set eco_setup_margin 0.05
# With 0.03, ldpc_dec-final-8 read +0.025 ns of hold at the fast corner on
# this extraction and +0.005 ns at sign-off, against +0.051 ns in release
# 1.1.
set eco_hold_margin 0.07

# Every cell's master before the repair, so that only new and resized
# cells move in legalization: cells that moved lost their wires, and a
# trial that let legalization move them all started detailed routing from
# 15,000 markers.
set masters [placed_masters]

# One antenna diode beside each listed pin, {instance pin} a pair, unless
# one already stands on its net; an SRAM pin's diode stands just outside
# the halo. Returns the diodes' names.
proc add_pin_diodes {pins} {
    global antenna_cell macro_halo
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set added {}
    foreach entry $pins {
        lassign $entry inst_name pin_name
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "no pin $inst_name/$pin_name for an ECO diode"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set given 0
        foreach other [$net getITerms] {
            if {[string match eco_diode_* [[$other getInst] getName]]} {
                set given 1
            }
        }
        if {$given} {
            continue
        }
        set index 0
        while {[[block] findInst eco_diode_$index] ne "NULL"} {
            incr index
        }
        set name eco_diode_$index
        set diode [odb::dbInst_create [block] $diode_master $name]
        lassign [$iterm getAvgXY] found x y
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x > ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + [dbu $macro_halo]}]
            } else {
                set x [expr {[$box xMin] - [dbu $macro_halo] - [$diode_master getWidth]}]
            }
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend added $name
    }
    global_connect
    return $added
}

# Electrical with the test ports free, hold with scan_en free, as in the
# earlier stages, then setup with the test ports held
global_route -start_incremental -allow_congestion

# Port registers that the tree clocks late
#
# Sign-off holds every port register within 0.5 ns of the registers' mean
# clock arrival. The tree builder balances some leaf nets with chains of
# delay buffers, and three port registers of SRAM bank 0 ended 0.557 ns
# after the mean on one build. Such a register is moved up its chain to the
# input net of the buffer ahead, one buffer at a time, until it is inside
# the window. It stays below the same clock gates, and only its own leaf
# changes. Both nets lose their wires and are routed again.
lassign [find_port_registers {clk}] port_registers

set registers_mean [mean_clock_arrival clk slow]
set late_limit [expr {$registers_mean + 0.45}]
set late_target [expr {$registers_mean + 0.35}]
set late_report {}
set late_nets {}
foreach name [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [get_full_name [get_property $clock_pin clocks]] ne "clk"} {
        continue
    }
    set before [slow_arrival $clock_pin]
    if {$before <= $late_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set arrival $before
    set stages 0
    while {$arrival > $late_target && $stages < 6} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        if {[llength [$upstream getITerms]] > 8} {
            break
        }
        $iterm disconnect
        $iterm connect $upstream
        dict set late_nets [$net getName] 1
        dict set late_nets [$upstream getName] 1
        set arrival [slow_arrival $clock_pin]
        incr stages
    }
    lappend late_report [format "%-50s %7.3f -> %7.3f ns, %d buffers up" $name $before $arrival $stages]
}
foreach name [dict keys $late_nets] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports

# Resizing first, since it keeps the wires: drivers near their load limit
# get the next size, and buffers ahead of hold misses become delay cells.
# The repairs then buffer only what resizing left.
set resized_for_load [repair_loads $electrical_margin]
set_case_analysis 0 [get_ports test_mode]
set delay_swaps [delay_cells_for_hold $eco_hold_margin $eco_setup_margin]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_case_analysis 0 $test_ports
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin

# Diodes beside the gates that the kit's stricter antenna deck (make
# check-antenna-strict) read over the ratio on ldpc_dec-final-8, the first
# build of release 1.2: 249.3 on Metal4 at SRAM bank 2's BIST address bit
# 8, whose net climbs 300 um from the band, and 200.6 on Metal3 at a flop
# 680 um from its driver; and on ldpc_dec-final-11 200.9 on Metal4 to
# TopMetal2 at SRAM bank 1's B_MEN and B_WEN, which share one net. The
# router joined those nets to their drivers only through a higher metal,
# which check_antennas credits and the deck does not. Bank 2's functional
# address bit 8 pins, beside them, get one too. A net gets one diode
# however many of its pins are listed; each loses its wires and is routed
# again with its diode.
set eco_diode_pins {
    {u_post_mem.u_bank1.u_macro B_MEN}
    {u_post_mem.u_bank1.u_macro B_WEN}
    {u_post_mem.u_bank2.u_macro A_BIST_ADDR[8]}
    {u_post_mem.u_bank2.u_macro B_BIST_ADDR[8]}
    {u_post_mem.u_bank2.u_macro A_ADDR[8]}
    {u_post_mem.u_bank2.u_macro B_ADDR[8]}
    {{u_datapath.g_lane\[7\].u_cnu.next_record\[19\]$_DFF_P_} D}
}
set eco_diodes [add_pin_diodes $eco_diode_pins]

set moved [legalize_changed $masters]
check_placement -verbose
global_route -end_incremental -allow_congestion

lassign [route_in_detail] markers antenna_rounds antenna_nets

# Shorts that the router cannot clear where new wires meet old ones: the
# nets of each marker lose their wires and are routed again from their
# guides, at most twice.
proc marker_nets {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[string match "*srcs:*" $line]} {
            foreach word [lrange [split [string trim $line] " "] 1 end] {
                if {[string match net:* $word]} {
                    dict set names [string range $word 4 end] 1
                }
            }
        }
    }
    close $handle
    return [dict keys $names]
}
set cleanup_rounds 0
while {$markers && $cleanup_rounds < 2} {
    incr cleanup_rounds
    foreach name [marker_nets $stage_dir/drc.rpt] {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lassign [route_in_detail] markers antenna_rounds antenna_nets
}

# Written before extraction, which drops the router's patches
if {$markers || $antenna_nets} {
    write_db $stage_dir/${top}_rejected.odb
} else {
    write_stage $top
}

extract_spef $stage_dir/eco.spef
read_corner_spef $stage_dir/eco.spef
set after_figures [report_corner_timing $stage_dir/timing.rpt]

# Another round runs while any path or pin still misses.
set misses [expr {[timing_misses $after_figures] + [electrical_misses $stage_dir/electrical.rpt]}]

set hold_buffers 0
foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set summary [open $stage_dir/summary.rpt w]
write_corner_figures $summary "extracted, before" $before_figures
write_corner_figures $summary "extracted, after" $after_figures
puts $summary "late_port_registers [llength $late_report]"
foreach line $late_report {
    puts $summary "  $line"
}
puts $summary "resized_for_load [dict size $resized_for_load]"
dict for {name change} $resized_for_load {
    puts $summary "  $name [join $change { -> }]"
}
puts $summary "delay_cells_for_hold [dict size $delay_swaps]"
dict for {name change} $delay_swaps {
    lassign $change old new old_hold new_hold
    puts $summary [format "  %s %s -> %s, hold %.3f -> %.3f ns" $name $old $new $old_hold $new_hold]
}
puts $summary "hold_buffers $hold_buffers"
puts $summary "eco_diodes [llength $eco_diodes] $eco_diodes"
puts $summary "new_or_resized_cells $moved"
puts $summary "marker_cleanup_rounds $cleanup_rounds"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "misses $misses"
close $summary
puts [exec cat $stage_dir/summary.rpt]

if {$markers || $antenna_nets} {
    error "ECO route left $markers markers and $antenna_nets antenna nets"
}
