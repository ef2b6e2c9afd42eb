source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/droute.tcl
read_db $::env(IN)
set ::clock_tree_built 1

# SHIFT CONSTRAINTS
# Shift mode gets a session of its own, as in sign-off. OpenSTA here takes a
# second mode (read_sdc -mode), but the reference-pin input delays of both
# SDCs clash on the scan ports and the per-scene slack query then aborts.
read_sdc $::env(SHIFT_SDC)
load_wire_settings

read_corner_parasitics [file rootname $::env(IN)]
report_stage shift_eco_before

# HOLD, REROUTE AND CHECKS
# Shift setup has over 25 ns to spare at 40 ns, so only hold is repaired.
set record [record_connections]
global_route -start_incremental
repair_hold_and_reroute $record shift_eco
write_db $::env(OUT)

# SHIFT TIMING AFTER THE ECO
# Extraction follows write_db because it drops the router's patches. The func
# timing of the same wires is reported by the finish stage.
set stem [file rootname $::env(OUT)]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_corner_parasitics $stem
report_stage shift_eco
