# ldpc_dec scan shift and capture at 20 MHz

set period 50.0

# clk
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

# Test mode is held for the whole test. scan_en is left free, so that
# both shift and capture paths are timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, half the period on each side of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "rst_n"} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# rst_n is asynchronous at this boundary: the partition releases it through
# its own reset synchronizer (in test mode it passes the port straight on).
# Its paths to the flops' reset pins are bounded by one period instead of a
# budget, and have no hold check. The exceptions end at the asynchronous
# pins alone: in test mode the bypass also reaches the enables of three
# clock gates, whose gating checks stay, so rst_n has the other inputs'
# budget here.
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
