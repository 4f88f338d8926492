# Extraction of a routed database, in a session of its own because
# extraction rewrites the wires that it reads
source $::env(FLOW_DIR)/load.tcl
load_corners_input
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
