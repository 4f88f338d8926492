# henan_rx scan shift and capture at 20 MHz

set period 50.0

# clk is the only clock: the test clock muxes hand it to the APB and TAP
# flops, so apb_pclk and jtag_tck reach nothing in this mode.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode is held for the whole test: it selects the test clocks and
# passes the raw resets. scan_en is left free, so that both shift and
# capture paths are timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# The timer's clock network ignores the case analysis above, so the test
# clock muxes' function clock inputs are cut to match the held select.
set_disable_timing -from A0 -to X [get_cells {u_apb_clock_mux.u_cell u_tap_clock_mux.u_cell}]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port 40% of the test period outside, on clk. apb_pclk and
# jtag_tck reach only the cut mux inputs, and the resets are bounded below.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set resets {rst_n apb_presetn jtag_trst_n}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $resets} {
        lappend inputs $port
    }
}
set budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# With test mode set, every reset port reaches its flops directly. The
# tester holds them inactive while it shifts, so they are bounded by one
# test period and have no hold check. The input delay only marks them as
# timed inputs.
set_input_delay {*}$outside 0.0 [get_ports $resets]
foreach port $resets {
    set_max_delay -ignore_clock_latency $period -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
