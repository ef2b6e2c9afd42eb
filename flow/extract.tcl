source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN)

# The database is read again from file afterwards, because extraction drops
# the router's patches and leaves wires that detailed_route can't read.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)
