# Synthesis of one level: yosys -c flow/synth.tcl, driven by make
yosys -import

set out $::env(STAGE_DIR)
source $::env(LEVEL_SETTINGS)
file mkdir $out

# libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cell_lib
foreach master $macro_masters {
    read_liberty -lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# design
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, with parallel-prefix adders for the carry chains
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Register groups that share an enable get a clock gate, whose test enable
# is joined to the scan enable port once the logic is mapped.
set rtl_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
set new_gates {}
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    if {$gate ni $rtl_gates} {
        lappend new_gates [lindex [split $gate /] 1]
    }
}

# registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# flops, then logic mapped for delay
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $cell_lib {*}$dont_use_args \
    -constr $out/abc.constr -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# test enables of the inferred gates
yosys cd $top
foreach gate $new_gates {
    connect -port $gate SCE $scan_enable_port
}
yosys cd ..
opt_clean -purge

# reports and netlist
tee -o $out/check.rpt check -assert -mapped
tee -q -o $out/stat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
