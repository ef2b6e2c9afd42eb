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
source $::env(RC_FILE)
scale_wire_rc $::env(RC_FILE)
set_dont_use [get_lib_cells [concat $::env(DONT_USE) $::env(REPAIR_DONT_USE)]]
set_routing_layers -signal Metal2-Metal5

read_corner_parasitics [file rootname $::env(IN)]
report_stage shift_eco_before

# HOLD
# Shift setup has over 25 ns to spare at 40 ns, so only hold is repaired.
set record [record_connections]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect

# REROUTE
# With nothing to repair the routed database passes on unchanged, which saves a
# full pass of the detailed router.
set touched [unroute_changed_nets $record]
puts "Shift ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_shift_eco.rpt
if {$touched} {
  detailed_route_with_antennas $::env(REPORTS)/shift_eco_drc.rpt $::env(REPORTS)/shift_eco_antennas.txt
}

# CHECKS
global_connect
check_placement -verbose
check_supplies
report_design_area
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
