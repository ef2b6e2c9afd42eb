# DETAILED ROUTE AND ANTENNAS
# Metal1 joins the signal layers here for short connections beside the pins.
# Each antenna repair reroutes the nets it touched, and the router's first
# passes with them.
proc detailed_route_with_antennas {drc_report antenna_report} {
  set_thread_count $::env(ROUTE_THREADS)
  set_routing_layers -signal Metal1-Metal5
  set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    global_connect
    detailed_route {*}$route_options
  }
  check_antennas -report_file $antenna_report
}

# ECO REROUTE
# Cell places and net connections are taken before an ECO's edits. Afterwards
# every net whose pins changed or moved loses its wires, so that only those nets
# are routed again. With none touched the routed wires stand, which saves a full
# pass of the detailed router.
proc record_connections {} {
  set places {}
  set connections {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  foreach net [$block getNets] {
    dict set connections $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return [list $places $connections]
}

proc unroute_changed_nets {record} {
  lassign $record places connections
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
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
  return $touched
}

# Signal nets with two or more pins and no wire. The resizer drops the wires of
# the nets that it edits itself, so a hold buffer's nets are among these and not
# among the touched ones: a shift ECO of two buffers left four nets open when
# only the touched nets decided whether the router ran.
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted $net
    }
  }
  return $unrouted
}

proc reroute_touched_nets {record stage} {
  set touched [unroute_changed_nets $record]
  set unrouted [llength [unrouted_nets]]
  puts "ECO: $touched nets to route again, $unrouted signal nets without wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$stage.rpt
  if {$touched || $unrouted} {
    detailed_route_with_antennas $::env(REPORTS)/${stage}_drc.rpt $::env(REPORTS)/${stage}_antennas.txt
  }
  set open [unrouted_nets]
  if {[llength $open]} {
    fail "[llength $open] signal nets left without wires after the $stage reroute, first [[lindex $open 0] getName]"
  }
}

# HOLD ECO
# The last repair of an ECO on the routed database, with the touched nets routed
# again and the result checked.
proc repair_hold_and_reroute {record stage} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  detailed_placement
  global_connect
  reroute_touched_nets $record $stage
  global_connect
  check_placement -verbose
  check_supplies
  report_design_area
}
