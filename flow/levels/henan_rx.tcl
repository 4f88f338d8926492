# henan_rx top settings, by stage

# synthesis
set top henan_rx
set blackboxes {ldpc_dec}
set clock_port clk
set scan_enable_port scan_en

# macros
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set partition ldpc_dec

# floorplan
set margin_west 29.76
set margin_east 29.76
set margin_south 3.78
set margin_north 3.78
set channel_width 29.76
set spine_utilization 0.56
set sram_gap 60.48

# Partitions two by two around the spine, each turned so that its port
# edge (south in R0) faces the spine
set partition_slots {
    u_dec0 {north west R0}
    u_dec1 {north east MY}
    u_dec2 {south west MX}
    u_dec3 {south east R180}
}

# Sample SRAMs in the spine's west half, by rank among their master's
# instances: one against each partition row, pins towards the centre line
set sram_slots {
    0 north
    1 south
}

# Rows are cut this far from every macro. The SRAMs' pin edges get the
# extra keep-out on top, for pin access.
set macro_halo_x 1.92
set macro_halo_y 3.78
set sram_pin_keepout 3.78

# The partition's abstract obstructs 0.63 um beyond its outline, so the
# SRAMs stand this far off the partition edges and a row height of margin
# keeps the partitions off the north and south die edges.
set sram_clearance 1.26

# Ports in rows centred on an anchor: the spine's centre line on the west
# and east edges, the mouth of the southern channel on the south edge.
# A row with two layers stacks a pin of each at every position.
set pin_rows {
    {west spine {Metal3} 0.84 {
        clk rst_n test_mode scan_en s_axis_tvalid s_axis_tready s_axis_tdata* scan_in*
    }}
    {east spine {Metal3} 0.84 {
        m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdata* irq scan_out*
    }}
    {south channel {Metal2 Metal4} 0.48 {
        apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
        apb_prdata* apb_pready apb_pslverr
        jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo
    }}
}

# power grid
set rail_width 0.44
set rail_stack_columns 4

# TopMetal1 over the spine repeats the partition's straps. Feed straps, a
# VDD and a VSS side by side, run the full height in both margins and in
# the channels, each under its rail's 10 um tap (the taps stand 5 um apart,
# TopMetal2's wide-line spacing). Each strap is then widened to the gap
# from its neighbour and to the clearance from the column's edges, which
# keeps it 1.87 um off the partition's obstruction.
set spine_strap {width 2.2 pitch 30.24 first 7.56}
set feed_strap {width 8.0 spacing 5.0 gap 2.0 clearance 2.5}

# TopMetal2 straps alternate VDD and VSS over the whole die. The first pair
# lies along the south edge and the last along the north edge. At 18 um they
# cover 60% of the die, against the kit's global density window of 25 to 70%.
set topmetal2_strap {width 18.0 pitch 60.0 edge 1.0}

# Metal5 across each sample SRAM, over its upright Metal4 supply bars
set sram_strap {width 2.0 pitch 20.0 first 6.0}

# Taps per rail on TopMetal2, on the first and last strap of the rail
set tap_columns {margin_west channel margin_east}
set tap_size 10.0

# placement
set place_density 0.60
set scan_chains 4
set setup_margin 0.0
set antenna_cell sg13g2_antennanp
# The southern channel must pass all 88 APB and JTAG wires north on Metal2
# and Metal4, so those keep most of their tracks. Once the clock tree and
# the hold buffers were in, the horizontal layers overflowed by 1,800 over
# the east ends of the sample SRAMs at 0.3 and 0.15, and not at 0.1 and 0.05.
set route_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.05}

# clock tree (flow/clock_tree.tcl, settings as in the partition): the
# buffer of the partitions' trunk, the fanout limit, each tree buffer the
# smallest whose limit covers its estimated load in fF, the buffer that
# stands in for a gate ahead of the clock's own registers, and the padding
# cells with their nominal slow-corner delays in ns
set clock_root_buffer sg13g2_buf_16
set clock_gate_master sg13g2_slgcp_1
set tree_fanout 8
set tree_buffer_loads {sg13g2_buf_4 50 sg13g2_buf_8 120 sg13g2_buf_16 1e9}
set tree_gate_stand_in sg13g2_buf_4
set tree_padding {sg13g2_dlygate4sd3_1 0.57 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.12}
set tree_tolerance 0.08
# the buffer at the end of the hold-back chain
set clock_balance_buffer sg13g2_buf_8
# A macro clock pin is fed by its own buffer from a tree net at most this
# far away (um), after trying the nets with the nearest estimates.
set clock_tap_buffer sg13g2_buf_8
set clock_tap_reach 600
set clock_tap_tries 10
# The partitions' trunk has a buffer every this many um, and its end must
# lead their target by at least the allowance (ns) for a tap buffer: on
# henan_rx-final-12 a tap and its wire took the pins 0.16 to 0.26 ns past
# the trunk's end, and 0.45 left them 0.34 to 0.44 ns short of the target.
set clock_trunk_step 250
set clock_tap_allowance 0.25
# Partition clock pins are tapped this much (ns) ahead of their target,
# which the ECO then reaches by delay alone; negative, since routing makes
# the top's registers slower than the estimate (see flow/top_cts.tcl).
set clock_partition_lead -0.26
set hold_margin 0.08
# Slew and capacitance are repaired this far (%) inside Liberty's limits,
# since extraction after routing adds to the estimates.
set repair_margin 30

# routing
set antenna_margin 10

# Wire capacitance against the platform's figures, by corner, for the nets
# that an ECO adds: the kit's extraction rules read about 1.2 times the
# platform's per-micron figures, scaled by 1.12 at the slow corner.
set wire_capacitance_scale {slow 1.35 fast 1.06}
