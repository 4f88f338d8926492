# Extraction of a routed database, in a session of its own because
# extraction rewrites the wires that it reads
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
read_db $::env(INPUT)
extract_spef $::env(SPEF)
