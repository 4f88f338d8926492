# Antenna LEF bad case: a level whose only instance is a partition with
# no antenna figures in its LEF
set top antenna_case
set macro_masters {}
set partition antenna_fake
