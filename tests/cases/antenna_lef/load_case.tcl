# Antenna LEF bad case: its database from the DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef [file dirname [info script]]/antenna_fake.lef
read_def [file dirname [info script]]/antenna_case.def
write_db $::env(OUTPUT)
