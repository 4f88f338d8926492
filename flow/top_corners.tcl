# Slow and fast corners of the top's stages from the clock tree on: each
# corner's cell, SRAM and partition Liberty, then the stage's input database
define_corners slow fast
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
dict for {corner files} $corner_files {
    lassign $files cell_corner sram_corner
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/${partition}_$corner.lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl
