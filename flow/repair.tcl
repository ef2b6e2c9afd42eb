source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
read_db $::env(IN)
load_constraints
estimate_parasitics -placement

# DESIGN RULES
# Every port that switches gets its own buffer next to the pin.
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)

# SETUP
# Gate cloning would add loads to registers that the RTL copies keep at 24 or fewer.
set repair_options [list -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning]
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)

remove_rebuffer_chains $repair_options

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage place

# CHECKS
check_timing_setup
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)
