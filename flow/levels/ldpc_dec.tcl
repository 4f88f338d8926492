# ldpc_dec partition settings, by stage

# synthesis
set top ldpc_dec
set blackboxes {}
set clock_port clk
set scan_enable_port scan_en

# macros
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# floorplan
set utilization 0.56
set aspect_ratio 1.6
# Outline fixed at RTL freeze, as the frozen netlist gives it at 56%
set core_size {1403.52 869.40}
# The Metal1 rails on the outer row edges, and the via stacks on them,
# reach 0.63 um past the core, so the die is a row taller than the core at
# the north and south (the floorplan snaps the core to whole rows). East
# and west need no margin.
set core_margin {0.0 3.78}

# Strips along the north edge from west to east. A macro entry names its
# master, its rank among that master's instances by name, and the edge that
# its pins face. The columns between facing strips share the width that the
# strips leave, and hold their capture and write-data logic. The outer
# strips stand flush with the core's edges, since their backs have no pins.
set strips {
    {macro RM_IHPSG13_2P_512x32_c2_bm_bist 0 east}
    {column}
    {macro RM_IHPSG13_2P_512x32_c2_bm_bist 1 west}
    {macro RM_IHPSG13_2P_512x32_c2_bm_bist 2 east}
    {column}
    {macro RM_IHPSG13_2P_1024x32_c2_bm_bist 0 west}
}
set sliver_width 0.0
# Macros that stand back to back keep this gap. The SRAMs' NWell reaches
# their outline and their Metal2 comes 0.03 um within it, so abutted they
# break NW.b (0.62 um) and M2.b (0.21 um). The gap also clears NW.b1
# (1.8 um between NWells of different nets) and is four Metal2 pitches.
set macro_gap 1.92
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
# the cells that stand in the first row beside the clock pin
set clock_pin_cells {u_gate_root.u_cell {u_reset_sync.stage1$_DFF_PN0_} {u_reset_sync.stage2$_DFF_PN0_}}
set macro_halo 10.0

# Ports in rows along an edge: edge, the corner that the row starts from,
# distance of the first pin from that corner, pitch, layer, port patterns.
# The LLR bus, the widest, is nearest the spine's centre.
set pin_rows {
    {south east 40.0 1.92 Metal2 {
        llr_data* llr_valid llr_ready
        dout_valid dout_ready dout_data* dout_last
        rst_n clk clk_en
        cfg_max_iter* cfg_early_stop sts_load_free sts_busy
        bist_en bist_men bist_wen bist_ren bist_addr* bist_din bist_clear bist_fail*
        test_mode scan_en scan_in* scan_out*
    }}
}

# power grid
set supply_pin_layers {TopMetal1}
set rail_width 0.44
# Straps alternate VDD and VSS every half pitch, the first VDD strap centred
# at first. A Metal5 strap lies midway between two Metal1 rails: nearer to
# one, it blocks the via stacks that join that rail to TopMetal1 (PDN-0179).
set metal5_strap {width 1.6 pitch 68.04 first 17.01}
set topmetal1_strap {width 2.2 pitch 30.24 first 7.56}

# placement
set signal_layers {Metal2 Metal5}
set place_density 0.75
set cell_padding 1
set tie_square 50.0
set tie_fanout 8
set routability_driven 1
# No Metal4 is held back: with the clock tree and hold buffers in, the
# vertical demand where the columns meet the band overflowed by 12 with 0.1.
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.0 Metal5 0.1}

# wire capacitance of the estimates from the clock tree on, against the
# platform's figures, by corner
set wire_capacitance_scale {slow 1.35 fast 1.06}

# clock tree and its repairs
# (flow/clock_tree.tcl): Liberty's fanout limit of 8 binds clock nets too;
# each tree buffer is the smallest whose limit covers its estimated load in
# fF; a buffer stands in for a gate ahead of the root gate's own registers;
# padding cells with their nominal slow-corner delays in ns, longest first,
# bring every group within the tolerance of the latest.
set clock_gate_master sg13g2_slgcp_1
set tree_fanout 8
set tree_buffer_loads {sg13g2_buf_4 50 sg13g2_buf_8 120 sg13g2_buf_16 1e9}
set tree_gate_stand_in sg13g2_buf_4
set tree_padding {sg13g2_dlygate4sd3_1 0.57 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.12}
set tree_tolerance 0.08
# the cell that buffer_crossings puts on a clock net
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
# Longest clock wire without a repeater, in um. With the tree's buffers a
# repeater every 800 um gave the lowest mean arrival at the tree stage
# (2.76 ns, against 2.81 at 600, 2.87 at 1000 and 3.79 at 250).
set clock_wire_length 800
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_delay 0.15
set sram_clock_lead 0.3
set setup_margin 0.0
set hold_margin 0.05
set electrical_margin 20

# routing: detailed routing starts only from a global route without
# overflow and with setup no worse than this
set route_slack_floor 0.1
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_route_rounds 3

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan and clock gating
set scan_chains 6
set sync_first_stages {*u_reset_sync.stage1*}
set gated_flops_min 0.90

# Utilization is judged on the final database. Placement adds port buffers
# and repairs, and the clock tree more, so the placed design may read a few
# points over the target.
set utilization_window {0.53 0.62}
