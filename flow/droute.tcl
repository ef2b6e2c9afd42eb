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

# DIODES AT THE SRAMS
# check_antennas does not see the metal and gates inside an SRAM, and an SRAM's
# own wire takes up to 41% of the antenna limit, so repair_antennas cannot judge
# the nets at its pins. Each SRAM input therefore gets a diode just outside its
# pin, beyond the halo, and each cell input that an SRAM output drives gets one
# beside it; check-antennas-gds judges the result on the GDS, SRAM insides
# included. A pin tied by a tie cell is left out: the tie cell, within the 5 um
# of repair_tie_fanout, joins its own diffusion on Metal1. A pin whose net
# already has a diode within MACRO_DIODE_REACH of it keeps that one, so the
# procedure runs again after each edit that may split such a net. Diodes beside
# a capture strip's cells join its group, which holds its region.
proc macro_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend targets [list $iterm $net [macro_pin_outside $iterm $box]]
        }
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp" || ![$load isInputSignal]} continue
          lassign [$load getAvgXY] found x y
          if {!$found} {
            lassign [[$load getInst] getLocation] x y
          }
          lappend targets [list $load $net [list $x $y]]
        }
      }
    }
  }
  return $targets
}

# The place of a diode's origin just beyond the halo, off the macro edge nearest
# to the pin's centre, so that the diode lies in the first row or site outside it.
proc macro_pin_outside {iterm box} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edges [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - [$master getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - [$master getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Distance (DBU, Manhattan) from a point to the nearest diode on a net, or inf.
proc nearest_diode {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] dx dy
    set best [expr {min($best, abs($dx - $x) + abs($dy - $y))}]
  }
  return $best
}

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(MACRO_DIODE_REACH) * $dbu)}]
  set core [$block getCoreArea]
  set added 0
  set kept 0
  foreach target [macro_diode_targets $block] {
    lassign $target iterm net point
    lassign $point x y
    if {[nearest_diode $net $x $y] <= $reach} {
      incr kept
      continue
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    while {[$block findInst "macro_diode_$::macro_diode_count"] ne "NULL"} {
      incr ::macro_diode_count
    }
    set diode [odb::dbInst_create $block $master "macro_diode_$::macro_diode_count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x + [$master getWidth] > [$box xMin] && $x < [$box xMax] &&
            $y + [$master getHeight] > [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $diode
        }
      }
    }
    incr added
  }
  puts "SRAM diodes: $added added, $kept pins with one already in reach"
  return $added
}
set ::macro_diode_count 0

# Distance from each SRAM pin or cell input that needs a diode to its nearest
# diode on the same net, after legalization.
proc report_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set missing 0
  set count 0
  foreach target [macro_diode_targets $block] {
    lassign $target iterm net point
    lassign $point x y
    set best [expr {[nearest_diode $net $x $y] / double($dbu)}]
    incr count
    if {$best == inf} {
      incr missing
    } else {
      set worst [expr {max($worst, $best)}]
    }
  }
  puts [format "SRAM diodes: %d pins, %d without a diode, farthest diode %.1f um" $count $missing $worst]
  if {$missing} {
    fail "$missing SRAM pins or cell inputs that an SRAM drives have no diode on their net"
  }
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
  place_macro_diodes
  detailed_placement
  global_connect
  report_macro_diodes
  reroute_touched_nets $record $stage
  global_connect
  check_placement -verbose
  check_supplies
  report_design_area
}
