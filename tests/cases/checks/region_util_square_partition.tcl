# Bad case for checks/region_util: the partition's outline cut to a square
set die [[ord::get_db_block] getDieArea]
set side [expr {min([$die dx], [$die dy])}]
[ord::get_db_block] setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
