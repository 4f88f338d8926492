# Bad case for checks/region_util: the eastern partitions move 10 um east, so each channel is 10 um wider
set die_centre [expr {([[[ord::get_db_block] getDieArea] xMin] + [[[ord::get_db_block] getDieArea] xMax]) / 2}]
set shift [ord::microns_to_dbu 10.0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x > $die_centre} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
    }
}
