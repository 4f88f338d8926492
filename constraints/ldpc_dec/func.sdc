# ldpc_dec function mode: decoding at 102.4 MHz

set period 9.765625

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

# Scan is off in this mode: the flops' scan muxes and the clock gates'
# test enables are held by the two test ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The root clock gate stands beside the clock pin, about 2.7 ns ahead of
# the registers that the budgets count from at the slow corner (4 ns in
# release 1.1), so clk_en gets 35% outside instead of half. The top drives
# it straight from a dispatcher flop.
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports clk_en]

# rst_n is asynchronous at this boundary: the partition releases it through
# its own reset synchronizer (in test mode it passes the port straight on).
# Its paths to the flops' reset pins are bounded by one period instead of a
# budget, and have no hold check. The exceptions end at the asynchronous
# pins alone: in test mode the bypass also reaches the enables of three
# clock gates, whose gating checks stay. The input delay only marks it as a
# timed input.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
