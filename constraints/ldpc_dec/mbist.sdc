# ldpc_dec memory BIST: the collars drive the SRAMs' BIST pins from the
# broadcast registered at the port, all on clk at the function-mode period
# and budgets, so this mode reads the function-mode file.
source [file join [file dirname [info script]] func.sdc]
