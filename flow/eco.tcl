source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/droute.tcl
read_db $::env(IN)
set ::clock_tree_built 1
load_constraints

# EXTRACTED PARASITICS
# Estimates at global route missed the long wires of some placement buffers
# (a sg13g2_buf_1 driving 0.28 pF on the sums write data) and the hold of SRAM
# inputs and scan inputs, so design rules, setup and hold are mended here once
# more with the extracted parasitics of each corner.
read_corner_parasitics [file rootname $::env(IN)]
report_stage eco_before

set record [record_connections]
global_route -start_incremental

# DESIGN RULES
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)

# SETUP
set repair_options [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning]
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)
remove_rebuffer_chains $repair_options

# HOLD, REROUTE AND CHECKS
repair_hold_and_reroute $record eco
write_db $::env(OUT)
