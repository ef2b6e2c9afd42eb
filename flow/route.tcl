source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/droute.tcl
read_db $::env(IN)
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# Metal2 carries the cells' pin access and Metal3 the SRAM pin rows, so both keep
# spare tracks for the detailed router. Metal4 and Metal5 take the long buses.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DIODES AT THE SRAMS
# Placed before global routing (see place_macro_diodes), and again after each
# repair that may split a net at an SRAM.
place_macro_diodes
global_connect
detailed_placement
report_macro_diodes

# GLOBAL ROUTE
# Global routing stops with an error on any overflow, so a congested run ends here
# with its congestion map written.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR AT GLOBAL ROUTE
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
set repair_options [list -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning]
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)
remove_rebuffer_chains $repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
place_macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
global_connect

# ANTENNAS AT GLOBAL ROUTE
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect

# Diodes and the nets rerouted around them took 0.3 ns from the FFT twiddle
# selects in route-2, so setup is repaired once more.
estimate_parasitics -global_routing
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)
global_route -start_incremental
place_macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_antennas.rpt
global_connect
report_macro_diodes
estimate_parasitics -global_routing
report_stage global_route

# A run that is still far from timing closure here only gets worse in detailed
# routing, so it stops before the long step.
set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$slack < $::env(ROUTE_MIN_SLACK)} {
  write_db [file rootname $::env(OUT)]_global.odb
  fail "setup WNS $slack ns at global route, below $::env(ROUTE_MIN_SLACK) ns"
}
check_timing_setup
check_supplies
write_db [file rootname $::env(OUT)]_global.odb

# DETAILED ROUTE
detailed_route_with_antennas $::env(REPORTS)/route_drc.rpt $::env(REPORTS)/route_antennas.txt

# CHECKS
global_connect
check_supplies
report_design_area
write_db $::env(OUT)
