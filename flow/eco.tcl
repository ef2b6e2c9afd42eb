source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
read_db $::env(IN)
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Estimates at global route missed the long wires of some placement buffers
# (a sg13g2_buf_1 driving 0.28 pF on the sums write data) and the hold of SRAM
# inputs and scan inputs, so design rules, setup and hold are mended here once
# more with the extracted parasitics of each corner.
read_corner_parasitics [file rootname $::env(IN)]
report_stage eco_before

set places {}
set connections {}
foreach inst [$block getInsts] {
  dict set places $inst [$inst getLocation]
}
foreach net [$block getNets] {
  dict set connections $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# DESIGN RULES
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)

# SETUP AND HOLD
set repair_options [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning]
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)
remove_rebuffer_chains $repair_options
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect

# REROUTE
# Every net whose pins changed or moved loses its wires, and only those nets are
# routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set changed [expr {![dict exists $connections $net] ||
    [dict get $connections $net] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {!$changed && (![dict exists $places $inst] || [dict get $places $inst] ne [$inst getLocation])} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal1-Metal5
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORTS)/eco_antennas.txt

# CHECKS
global_connect
check_placement -verbose
check_supplies
report_design_area
write_db $::env(OUT)
