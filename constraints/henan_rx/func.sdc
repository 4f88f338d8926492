# henan_rx function mode: core at 102.4 MHz, APB and TAP asynchronous to it

set clk_period 9.765625
set apb_period 20.0
set tck_period 50.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode: the test clock muxes pass apb_pclk and
# jtag_tck, the reset synchronizers are in use, and the scan muxes and
# clock gates' test enables are held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer's clock network ignores the case analysis above and would take
# clk through the test clock muxes to the APB and TAP flops as well. Their
# test clock inputs are cut to match the held select.
set_disable_timing -from A1 -to X [get_cells {u_apb_clock_mux.u_cell u_tap_clock_mux.u_cell}]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# sample input
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.4 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$outside -max 4.4 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# decoded burst output
set_input_delay {*}$outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3.9 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]

# interrupt, half the core period outside
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]

# Test ports, 40% of the period outside. In this mode only the scan outputs
# switch, from the last flop of each chain.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# APB3
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# JTAG, 40% of the TCK period outside on each side
set outside [at_mean_arrival jtag_tck]
set_input_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports jtag_tdo]
set_output_delay {*}$outside -min 0.0 [get_ports jtag_tdo]

# The three resets are asynchronous: each domain releases its own through
# a reset synchronizer. Their paths to the reset pins are bounded by one
# period of their domain instead of a budget, and have no hold check. The
# input delays only mark them as timed inputs.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] 0.0 [get_ports apb_presetn]
set_input_delay {*}[at_mean_arrival jtag_tck] 0.0 [get_ports jtag_trst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
set_max_delay -ignore_clock_latency $tck_period -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# Crossings between clk and the APB and TAP domains pass synchronizers or a
# request and acknowledge handshake. Each is bounded by one core period, so
# that the data is stable before the synchronized strobe samples it, and
# has no hold check, since the clocks have no fixed phase.
foreach other {apb_pclk jtag_tck} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $other] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks $other]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
}
