# ldpc_dec function mode with one bound that matches no path: rst_n reaches
# only the reset synchronizer in this mode, never the output data registers
source constraints/ldpc_dec/func.sdc
set_max_delay 5.0 -from [get_ports rst_n] -to [get_pins {dout_data[0]$_DFF_PN0_/D}]
