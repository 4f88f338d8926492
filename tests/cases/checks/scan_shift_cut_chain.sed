# Bad case for checks/scan_shift: the first scan flop in the partition's netlist takes 0 on its scan input, which cuts its chain
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
