# CLOCK ROUTES
# The tree stage's procedures for clock routes round the macros, which the tree
# builder does not see: placement estimates run straight across a macro where
# the router has to go round it.

# The net at the top of a tree branch: up through buffers to a port or a clock gate.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Which L-shaped path between two points is clear of every macro: 1 for the one
# that leaves horizontally, 2 for the one that leaves vertically, 0 for neither
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc segment_clear {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box xl yl xh yh
    if {min($x0, $x1) < $xh && max($x0, $x1) > $xl && min($y0, $y1) < $yh && max($y0, $y1) > $yl} {
      return 0
    }
  }
  return 1
}
proc clear_path {x0 y0 x1 y1} {
  if {[segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1]} {
    return 1
  }
  if {[segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1]} {
    return 2
  }
  return 0
}

# The wire that a route between two points needs beyond their Manhattan distance,
# in um: none where an L-shaped path is clear, else the least over the paths
# that turn once more at a corner of a macro inside the core, each leg an
# L-shaped clear path.
# A route that has no such path counts as a detour of 10 mm.
set macro_corners {}
set core [[ord::get_db_block] getCoreArea]
set step [[ord::get_db_block] getDbUnitsPerMicron]
foreach box $macro_boxes {
  lassign $box xl yl xh yh
  foreach x [list [expr {$xl - $step}] [expr {$xh + $step}]] {
    foreach y [list [expr {$yl - $step}] [expr {$yh + $step}]] {
      if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
        lappend macro_corners [list $x $y]
      }
    }
  }
}

proc arrival_at {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
}

proc net_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# The sinks that a net's mean arrival counts
proc input_sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc driver_output {net} {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc tree_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return $depth
}

proc buffered_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lappend nets $net
  }
  return $nets
}

proc point_text {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.0f, %.0f) um" {*}[lmap value $point {expr {$value / double($dbu)}}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc route_detour {a b} {
  if {[clear_path {*}$a {*}$b]} {
    return 0.0
  }
  set direct [manhattan $a $b]
  set best 1e10
  foreach corner $::macro_corners {
    if {[clear_path {*}$a {*}$corner] && [clear_path {*}$corner {*}$b]} {
      set best [expr {min($best, [manhattan $a $corner] + [manhattan $corner $b] - $direct)}]
    }
  }
  return [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sinks whose route from the driver would run more than CTS_DETOUR um round a macro
proc blocked_sinks {net} {
  set from [iterm_point [$net getFirstOutput]]
  set blocked {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[route_detour $from [iterm_point $iterm]] > $::env(CTS_DETOUR)} {
      lappend blocked $iterm
    }
  }
  return $blocked
}

# The point, on a 10 um grid over the core and clear of the macros and their
# halos by 5 um, from which the input and every sink are reached with at most
# half CTS_DETOUR round the macros, nearest them all. Half, since a cell's pins
# lie some way from the point where it is placed. Points are tried nearest
# first.
proc clear_point {from sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keep [expr {round(($::env(MACRO_HALO) + 5.0) * $dbu)}]
  set step [expr {10 * $dbu}]
  set points {}
  for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax]} {incr y $step} {
      set inside 0
      foreach box $::macro_boxes {
        lassign $box xl yl xh yh
        if {$x > $xl - $keep && $x < $xh + $keep && $y > $yl - $keep && $y < $yh + $keep} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend points [list [driver_reach $from [list $x $y] $sinks] $x $y]
      }
    }
  }
  foreach point [lsort -real -index 0 $points] {
    set here [lrange $point 1 2]
    if {[route_detour $from $here] > $::env(CTS_DETOUR) / 2} continue
    set clear 1
    foreach sink $sinks {
      if {[route_detour $here $sink] > $::env(CTS_DETOUR) / 2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $here
    }
  }
  return {}
}

# The mean arrival at a net's sinks and their mean distance from its driver
proc sink_arrival {net} {
  set from [iterm_point [$net getFirstOutput]]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set times [lmap iterm $sinks {arrival_at [iterm_name $iterm]}]
  set lengths [lmap iterm $sinks {manhattan $from [iterm_point $iterm]}]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
}

# The longest route from a point through to a net's sinks, counting the wire
# from its input: the cost of a driver placed there
proc driver_reach {input point sinks} {
  return [expr {[manhattan $input $point] + [tcl::mathfunc::max {*}[lmap sink $sinks {manhattan $point $sink}]]}]
}

# The nets below a sink: its own output net and every net under it
proc nets_below {iterm} {
  set nets {}
  set insts [list [$iterm getInst]]
  while {[llength $insts]} {
    set next {}
    foreach inst $insts {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      dict set nets [$output getNet] 1
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend next [$load getInst]
        }
      }
    }
    set insts $next
  }
  return [dict keys $nets]
}

# A net's wires estimated again after a change of its pins, and the arrivals
# brought up to date
proc estimate_net {net} {
  est::estimate_parasitic_net [get_nets [$net getName]]
  sta::find_timing_cmd 0
}

# Every net's wires estimated again. The estimate of one net missed the wire to a
# new buffer, which read 0.17 ns early against this.
proc estimate_all {} {
  estimate_parasitics -placement
  sta::find_timing_cmd 0
}

# The mean arrival at a net's sinks
proc sinks_mean {net} {
  set times [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [arrival_at [iterm_name $iterm]] : [continue]}}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The arrival at a sink were it moved onto another net, and how far that moves
# the mean arrival of the net's own sinks, as {arrival shift}
proc trial_arrival {iterm net} {
  set before [sinks_mean $net]
  set own [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  estimate_net $old
  estimate_net $net
  set time [arrival_at [iterm_name $iterm]]
  set after [expr {[tcl::mathop::+ {*}[lmap load $own {arrival_at [iterm_name $load]}]] / [llength $own]}]
  $iterm disconnect
  $iterm connect $old
  estimate_net $old
  estimate_net $net
  return [list $time [expr {abs($after - $before)}]]
}

# A net keeps the level it had when the levels were taken, though a branch above
# it may move.
proc level_target {net} {
  set times [dict get $::level_sums [dict get $::net_levels $net]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# CLEAR BRANCHES
# The tree builder clusters sinks by distance alone, so one net may join sinks on
# both sides of a macro. On release-3 two level-5 nets of clk_regs, driven from
# the channel between the sums SRAMs, also fed leaves above and below the
# coefficient SRAM. Their estimates ran straight across it, the router took them
# round the stack's west end, and those leaves came 0.2 ns late, with registers
# up to 0.37 ns after the tree's mean on the final database. So every sink of a
# buffered tree net is to be reached from its driver with at most CTS_DETOUR um
# of wire round the macros. A sink that is not moves to the net of its branch,
# at any depth and with room, that reaches it clear and brings its arrival
# nearest the mean arrival of the clear sinks at its level, if within
# CTS_BRANCH_TOLERANCE; a driver left without sinks goes. The sinks for which no
# net comes that near get a copy of their driver, fed from the driver's own input
# net and placed where its input and those sinks are reached clear. The tree's
# buffers are legalized first, since the tree builder leaves some over a macro's
# edge, from where no path is clear.
proc clear_branches {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  # Each level of a branch aims at the mean arrival of its clear sinks, which is
  # what the tree builder balanced.
  global levels level_sums arrivals net_levels
  set levels {}
  set level_sums {}
  set arrivals {}
  set net_levels {}
  foreach net [buffered_tree_nets] {
    set level [list [clock_root $net] [tree_depth $net]]
    dict lappend levels $level $net
    dict set net_levels $net $level
    set blocked [blocked_sinks $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $blocked} {
        dict lappend level_sums $level [arrival_at [iterm_name $iterm]]
      }
    }
    dict set arrivals $net [sink_arrival $net]
  }

  set moved 0
  set relocated 0
  set copies 0
  set removed 0
  foreach net [buffered_tree_nets] {
    set blocked [blocked_sinks $net]
    if {![llength $blocked]} continue
    set driver [$net getFirstOutput]
    set target [level_target $net]
    set root [clock_root $net]

    # A blocked sink moves to the net of its branch, at any depth, that reaches it
    # clear and brings it nearest the level's arrival, counting also how far the
    # move shifts that net's own sinks. The nets are ranked by an
    # estimate of CTS_SRAM_WIRE_DELAY a mm beyond their own sinks' reach, and the
    # first CTS_BRANCH_TRIALS are tried in turn with the two nets' wires estimated
    # again, since that rate misjudged wires of a millimetre by 0.2 ns.
    set left {}
    foreach iterm $blocked {
      set point [iterm_point $iterm]
      set below [nets_below $iterm]
      set ranked {}
      dict for {level nets} $levels {
        if {[lindex $level 0] ne $root} continue
        foreach other $nets {
          # A net whose sinks have all moved away goes when its turn comes.
          if {$other eq $net || $other in $below || [net_loads $other] >= $::env(CTS_CLUSTER_SIZE) \
                || [input_sinks $other] == 0} continue
          set from [iterm_point [$other getFirstOutput]]
          if {[route_detour $from $point] > $::env(CTS_DETOUR)} continue
          lassign [dict get $arrivals $other] arrival length
          lappend ranked [list [expr {abs($arrival + $::env(CTS_SRAM_WIRE_DELAY) * \
            max(0.0, [manhattan $from $point] - $length) / $dbu / 1000.0 - $target)}] [$other getName] $other]
        }
      }
      set best {}
      foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$::env(CTS_BRANCH_TRIALS) - 1}]] {
        set other [lindex $entry 2]
        lassign [trial_arrival $iterm $other] time shift
        set error [expr {abs($time - $target) + $shift}]
        if {![llength $best] || $error < [lindex $best 0]} {
          set best [list $error $other]
        }
      }
      if {![llength $best] || [lindex $best 0] > $::env(CTS_BRANCH_TOLERANCE)} {
        lappend left $iterm
        continue
      }
      lassign $best error other
      $iterm disconnect
      $iterm connect $other
      estimate_net $net
      estimate_net $other
      dict set arrivals $other [sink_arrival $other]
      incr moved
      puts [format "Clear branches: %s from %s to %s, %.3f ns from its level" \
        [iterm_name $iterm] [$net getName] [$other getName] $error]
    }

    # A driver left with no sinks goes.
    if {[net_loads $net] == 0} {
      set inst [$driver getInst]
      puts "Clear branches: [$inst getName] removed with no sinks left"
      set level [dict get $net_levels $net]
      dict set levels $level [lsearch -all -inline -not -exact [dict get $levels $level] $net]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      continue
    }
    if {![llength $left]} continue

    # The rest go onto a copy of their driver, placed where its input and those
    # sinks are reached clear. It is fed from the net of the branch, at any depth,
    # on which their arrival comes nearest their level's: the nets are ranked as
    # above, counting one more stage, and the first CTS_COPY_TRIALS are tried
    # with every wire estimated again.
    set points [lmap iterm $left {iterm_point $iterm}]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set below [concat {*}[lmap iterm $left {nets_below $iterm}]]
    set source [[[$driver getInst] findITerm A] getNet]
    set stage [expr {$target - [arrival_at [iterm_name [[$driver getInst] findITerm A]]]}]
    set ranked {}
    dict for {level nets} $levels {
      if {[lindex $level 0] ne $root} continue
      foreach other $nets {
        if {$other in $below || [net_loads $other] >= $::env(CTS_CLUSTER_SIZE) || [input_sinks $other] == 0} continue
        lassign [dict get $arrivals $other] arrival length
        set from [iterm_point [$other getFirstOutput]]
        lappend ranked [list [expr {abs($arrival + $stage + $::env(CTS_SRAM_WIRE_DELAY) * \
          max(0.0, [manhattan $from $centre] - $length) / $dbu / 1000.0 - $target)}] [$other getName] $other]
      }
    }
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clear_branch_$copies]
    set copy_net [odb::dbNet_create $block clear_branch_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm $left {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set best {}
    set trials 0
    foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
      if {$trials >= $::env(CTS_COPY_TRIALS)} break
      set other [lindex $entry 2]
      # The cleared net itself is left without sinks once they are on the copy.
      if {[input_sinks $other] == 0} continue
      set point [clear_point [iterm_point [$other getFirstOutput]] $points]
      if {![llength $point]} continue
      incr trials
      set before [sinks_mean $other]
      set own [lmap load [$other getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      $copy setLocation {*}$point
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $other
      estimate_all
      set times [lmap iterm $left {arrival_at [iterm_name $iterm]}]
      set after [expr {[tcl::mathop::+ {*}[lmap load $own {arrival_at [iterm_name $load]}]] / [llength $own]}]
      set error [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $target) + abs($after - $before)}]
      [$copy findITerm A] disconnect
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $other $point]
      }
    }
    if {![llength $best]} {
      fail "no clear place for a copy of [[$driver getInst] getName] for\
        [join [lmap iterm $left {format "%s at %s" [iterm_name $iterm] [point_text [iterm_point $iterm]]}] ", "]"
    }
    lassign $best error other point
    $copy setLocation {*}$point
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $other
    estimate_all
    dict set arrivals $other [sink_arrival $other]
    incr copies
    puts [format "Clear branches: %d sinks of %s onto copy %s of its driver at %s, fed from %s, %.3f ns from their level" \
      [llength $left] [$net getName] [$copy getName] [point_text $point] [$other getName] $error]
  }
  estimate_parasitics -placement
  set still 0
  foreach net [buffered_tree_nets] {
    foreach iterm [blocked_sinks $net] {
      puts [format "Clear branches: %s still %.0f um round a macro from %s" [iterm_name $iterm] \
        [route_detour [iterm_point [$net getFirstOutput]] [iterm_point $iterm]] [driver_output $net]]
      incr still
    }
  }
  puts "Clear branches: $moved sinks moved to other nets, $removed drivers left without sinks removed, $copies driver copies, $still sinks still blocked"
}

# LEAF BALANCE
# With the branches cleared, the leaves of a clock still come at different times:
# on dev-5's tree stage clk's registers spread over 0.321 ns at slow, its leaves
# from about 1.93 ns (east of the two-port stack) to 2.16 ns (beside bank 0's
# capture strip and under driver copies). A leaf can only be made later, so
# every leaf buffer whose earliest register comes more than the goal before the
# clock's latest register gets a chain of buffers at its output, beside it: a
# copy of the leaf that takes over its registers, then CTS_LEAF_DELAY_BUFFER
# cells between the leaf and the copy. The net above the leaf keeps its pins
# and so its route, and on extracted wires its extraction; the chain's nets are
# a few um long. What a chain adds is measured from the leaf's input to the
# output that drives the registers. Each leaf aims at the goal, but never so far
# that its own latest register would come after the clock's latest. The first
# round puts the copy on each early leaf, the second one delay buffer on those
# still short of their aim, which measures what one adds; later rounds add what
# each leaf still needs, to the nearest buffer. On dev-6's tree stage a
# sg13g2_buf_2 between leaf and copy added 0.146 ns at slow.
# The clock pins of a clock's registers, without the clock gates and the SRAMs,
# whose pins the tree stage and the ECO place by their own rules
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# The leaf buffers of a clock, as a dict of driver instance to its registers'
# earliest and latest arrival, and the clock's earliest and latest register
# arrival
proc leaf_arrivals {clock} {
  set leaves {}
  set latest -1e9
  set earliest 1e9
  foreach pin [clock_register_pins $clock] {
    set time [arrival_at [get_full_name $pin]]
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    # A leaf already delayed is found above its chain.
    set leaf [$driver getInst]
    while {[string match *leaf_delay_* [$leaf getName]]} {
      set leaf [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] early late
      dict set leaves $leaf [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    } else {
      dict set leaves $leaf [list $time $time]
    }
  }
  return [list $leaves $latest $earliest]
}

# The delay buffers after a leaf, in signal order
proc leaf_chain {leaf} {
  set chain {}
  set net [[$leaf findITerm X] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match *leaf_delay_* [[[lindex $loads 0] getInst] getName]]} break
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

# The delay from a leaf's input to the output that drives its registers
proc leaf_delay {leaf} {
  set last [lindex [list $leaf {*}[leaf_chain $leaf]] end]
  return [expr {[arrival_at [$last getName]/X] - [arrival_at [$leaf getName]/A]}]
}

# update is the command that brings the timing up to date after an edit, and
# prefix starts the names of the buffers added.
proc balance_leaves {clock goal update prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance $::env(CTS_LEAF_TOLERANCE)
  eval $update
  lassign [leaf_arrivals $clock] leaves latest earliest
  set aims {}
  dict for {leaf times} $leaves {
    lassign $times first last
    set room [expr {$latest - $last}]
    set aim [expr {min($latest - $goal - $first, $room)}]
    if {$latest - $goal - $first > $tolerance && $aim > $tolerance} {
      dict set aims $leaf [list $aim $room [leaf_delay $leaf]]
    }
  }
  puts [format "Leaf balance %s: %d leaves, registers from %.3f to %.3f ns (%.3f ns apart), %d leaves more than %.3f ns early" \
    $clock [dict size $leaves] $earliest $latest [expr {$latest - $earliest}] [dict size $aims] $goal]
  set step 0.0
  set added 0
  for {set round 0} {$round < 5 && [dict size $aims]} {incr round} {
    set edits {}
    dict for {leaf entry} $aims {
      lassign $entry aim room base
      set chain [leaf_chain $leaf]
      set now [expr {[leaf_delay $leaf] - $base}]
      set output [[$leaf findITerm X] getNet]
      lassign [$leaf getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {![llength $chain]} {
        # The copy takes every load of the leaf and adds somewhat less than the
        # leaf's own delay, since the leaf then drives the copy alone, so a leaf
        # gets one only where its room is at least half that delay. Leaving out
        # the leaves whose aim was under a third of it as well kept 59 of 793
        # copies on dev-6's tree stage and left 0.254 ns of skew against 0.220.
        if {$room < $base / 2} continue
        set loads [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
        insert_buffer -buffer_cell [[$leaf getMaster] getName] -net [$output getName] -load_pins $loads \
          -location $location -buffer_name ${prefix}leaf_delay_$added -net_name ${prefix}leaf_delay_net_$added
        incr added
        dict set edits $leaf 1
        continue
      }
      set count [expr {$step > 0 ? int(($aim - $now) / $step + 0.5) : ($aim - $now > $tolerance)}]
      if {$step > 0 && $now + $count * $step > $room} {
        incr count -1
      }
      for {set link 0} {$link < $count} {incr link} {
        insert_buffer -buffer_cell $::env(CTS_LEAF_DELAY_BUFFER) -net [[$leaf findITerm X] getNet] getName] \
          -load_pins [get_pins [[lindex [leaf_chain $leaf] 0] getName]/A] \
          -location $location -buffer_name ${prefix}leaf_delay_$added -net_name ${prefix}leaf_delay_net_$added
        incr added
      }
      if {$count > 0} {
        dict set edits $leaf $count
      }
    }
    if {![dict size $edits]} break
    set before [dict map {leaf count} $edits {expr {[leaf_delay $leaf] - [lindex [dict get $aims $leaf] 2]}}]
    eval $update
    # What one delay buffer adds, from the leaves that got only those this round
    set gains {}
    dict for {leaf count} $edits {
      set chain [llength [leaf_chain $leaf]]
      if {$chain > $count} {
        lappend gains [expr {([leaf_delay $leaf] - [lindex [dict get $aims $leaf] 2] - [dict get $before $leaf]) / $count}]
      }
    }
    if {[llength $gains]} {
      set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
      if {$step <= 0} {
        fail "leaf delay buffers add no delay"
      }
    }
    puts [format "Leaf balance %s round %d: %d leaves edited, %d buffers in all, %.3f ns a delay buffer" \
      $clock $round [dict size $edits] $added $step]
  }
  set misses 0
  dict for {leaf entry} $aims {
    lassign $entry aim room base
    if {$step > 0 && abs([leaf_delay $leaf] - $base - $aim) > $step} {
      incr misses
    }
  }
  lassign [leaf_arrivals $clock] leaves after_latest after_earliest
  puts [format "Leaf balance %s: %d buffers on %d leaves, %d leaves more than a delay buffer from their aim; registers now from %.3f to %.3f ns (%.3f ns apart)" \
    $clock $added [dict size $aims] $misses $after_earliest $after_latest [expr {$after_latest - $after_earliest}]]
}

# TREE BALANCE ON EXTRACTED WIRES
# Delayed leaves make clk's mean later, while axi_aclk's tree is not touched. On
# d925d84's routed database the ECO's leaf trim left the trees 0.122 ns apart at
# slow, over the clock-tree check's 0.10 ns. So axi_aclk gets buffers at its
# port, one at a time while the trees come nearer, until they are within
# CTS_BALANCE_TOLERANCE.
proc rebalance_trees {} {
  set block [ord::get_db_block]
  set port [$block findBTerm axi_aclk]
  sta::find_timing_cmd 0
  set lead [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_aclk slow]}]
  puts [format "Tree balance on extracted wires: clk mean minus axi_aclk mean %+.3f ns at slow" $lead]
  for {set count 0} {$count < 8 && $lead > $::env(CTS_BALANCE_TOLERANCE)} {incr count} {
    set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      fail "axi_aclk's port net has [llength $loads] loads, expected its first balance buffer"
    }
    set first [[lindex $loads 0] getInst]
    lassign [$first getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[$port getNet] getName] \
      -load_pins [get_pins [$first getName]/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name axi_aclk_rebalance_$count -net_name axi_aclk_rebalance_net_$count
    set added [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    if {![string match axi_aclk_rebalance_* [$added getName]]} {
      fail "no rebalance buffer found at [$first getName]/A"
    }
    sta::find_timing_cmd 0
    set trial [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_aclk slow]}]
    if {abs($trial) >= abs($lead)} {
      remove_buffers [$added getName]
      puts [format "Tree balance: %s taken out again, it left the trees %+.3f ns apart" [$added getName] $trial]
      break
    }
    set lead $trial
    puts [format "Tree balance: %s added, trees %+.3f ns apart at slow" [$added getName] $lead]
  }
}
