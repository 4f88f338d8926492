# henan_rx memory BIST: the controller runs the March on clk and drives the
# partitions' collars and the sample SRAMs' BIST pins at the function-mode
# period, with the TAP starting it, so this mode reads the function-mode file.
source [file join [file dirname [info script]] func.sdc]
