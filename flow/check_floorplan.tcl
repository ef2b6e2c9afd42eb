source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB)
load_constraints

# TARGETS
set utilization_range {0.55 0.57}   ;# synthesized cells and macros over the core, 56% at RTL freeze
set aspect_range {1.4 1.6}
set min_channel 80.0
set min_shared_channel 100.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set errors 0

proc miss {message} {
  upvar #0 errors errors
  puts "MISS: $message"
  incr errors
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# OUTLINE AND UTILIZATION
# Buffers and delay cells come from repair and the clock tree, so leaving them out
# keeps the figure at the starting utilization.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_dlygate*} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "Core %.1f x %.1f um, aspect %.3f, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $aspect [expr {100 * $utilization}]]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  miss "utilization [format %.3f $utilization] outside $utilization_range"
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  miss "aspect ratio [format %.3f $aspect] outside $aspect_range"
}

# MACROS
# Pins of both SRAMs lie on the bottom edge of the unturned cell.
proc pin_side {inst} {
  return [dict get {R0 bottom MX top R180 top MY bottom} [$inst getOrient]]
}
set banks {}
set stack {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $::env(SINGLE_PORT)} {
    regexp {(\d+)} [$inst getName] -> index
    dict set banks $index $inst
  } else {
    lappend stack $inst
  }
}
if {[dict size $banks] != 4 || [llength $stack] != 3} {
  miss "expected four banks and three two-port SRAMs, found [dict size $banks] and [llength $stack]"
}
foreach {index row side} {0 north bottom 1 north bottom 2 south top 3 south top} {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  if {[pin_side $inst] ne $side} {
    miss "bank $index has its pins on the [pin_side $inst] edge"
  }
  if {$row eq "north" && [$box yMax] != [$core yMax] || $row eq "south" && [$box yMin] != [$core yMin]} {
    miss "bank $index is not on the $row core edge"
  }
}
foreach index {1 3} {
  if {[um [expr {[$core xMax] - [[[dict get $banks $index] getBBox] xMax]}]] > 1.0} {
    miss "bank $index is not flush east"
  }
}
foreach {west east} {0 1 2 3} {
  if {[[[dict get $banks $west] getBBox] xMax] >= [[[dict get $banks $east] getBBox] xMin]} {
    miss "bank $west is not west of bank $east"
  }
}
set south_top [[[dict get $banks 2] getBBox] yMax]
set north_bottom [[[dict get $banks 0] getBBox] yMin]
set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $stack]
set stack_top [[[lindex $stack 0] getBBox] yMax]
set stack_bottom [[[lindex $stack end] getBBox] yMin]
set offset [um [expr {($stack_top + $stack_bottom) / 2.0 - ($north_bottom + $south_top) / 2.0}]]
if {abs($offset) > 5.0} {
  miss "two-port stack is [format %.1f $offset] um off the middle of the band"
}
foreach inst $stack {
  if {[um [expr {[$core xMax] - [[$inst getBBox] xMax]}]] > 1.0} {
    miss "[$inst getName] is not flush east"
  }
}
# Each two-port pin edge needs its own channel, wider where two pin edges face.
for {set i 0} {$i < [llength $stack]} {incr i} {
  set inst [lindex $stack $i]
  set box [$inst getBBox]
  if {[pin_side $inst] eq "top"} {
    set neighbour [expr {$i == 0 ? "" : [lindex $stack [expr {$i - 1}]]}]
    set limit [expr {$neighbour eq "" ? $north_bottom : [[$neighbour getBBox] yMin]}]
    set gap [um [expr {$limit - [$box yMax]}]]
    set facing [expr {$neighbour eq "" || [pin_side $neighbour] eq "bottom"}]
  } else {
    set neighbour [expr {$i == [llength $stack] - 1 ? "" : [lindex $stack [expr {$i + 1}]]}]
    set limit [expr {$neighbour eq "" ? $south_top : [[$neighbour getBBox] yMax]}]
    set gap [um [expr {[$box yMin] - $limit}]]
    set facing [expr {$neighbour eq "" || [pin_side $neighbour] eq "top"}]
  }
  set needed [expr {$facing ? $min_shared_channel : $min_channel}]
  puts [format "%s: pins %s, channel %.1f um (at least %.0f)" [$inst getName] [pin_side $inst] $gap $needed]
  if {$gap < $needed} {
    miss "[$inst getName] pin channel is [format %.1f $gap] um"
  }
}

# SRAM READ CAPTURE
# Each SRAM's capture registers lie beside its output pins: from a pin to the
# register it feeds, at most 100 um on average and none beyond 200 um.
source $::env(FLOW_DIR)/sram_groups.tcl
set capture_mean_limit 100.0
set capture_max_limit 200.0
set captured 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  foreach port {A B} {
    set group [capture_group $inst $port]
    if {![llength $group]} continue
    set distances [capture_distances [lindex $group 0]]
    if {![llength $distances]} {
      miss "no capture register found for [$inst getName]/$port"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    set largest [tcl::mathfunc::max {*}$distances]
    puts [format "Capture %s/%s: %d registers, %.0f um mean and %.0f um largest from their pins" \
      [$inst getName] $port [llength [lindex $group 1]] $mean $largest]
    if {$mean > $capture_mean_limit || $largest > $capture_max_limit} {
      miss [format "capture registers of %s/%s lie %.0f um from their pins on average and up to %.0f um" \
        [$inst getName] $port $mean $largest]
    }
    incr captured
  }
}
if {$captured != [llength $macros]} {
  miss "$captured SRAM read ports with capture registers for [llength $macros] SRAMs"
}

# KEEP-OUTS
# No row may enter a macro's halo. Cells are checked once they sit on the row grid,
# since global placement still lets them float over the halos.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
proc in_halo {box macros halo} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return 1
    }
  }
  return 0
}
foreach row [$block getRows] {
  if {[in_halo [$row getBBox] $macros [expr {$halo - 1}]]} {
    miss "row [$row getName] enters a macro halo"
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set intruders 0
set legal 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} continue
  incr legal
  if {[in_halo [$inst getBBox] $macros [expr {$halo - 1}]]} {
    incr intruders
  }
}
puts "Keep-outs: $legal cells on the row grid, $intruders of them inside a macro halo"
if {$intruders} {
  miss "$intruders cells inside a macro halo"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft != [llength $stack] - 1} {
  miss "$soft soft blockages for [expr {[llength $stack] - 1}] stack channels"
}

# PINS
# Each group lies on its own edge in the order of its list, one pin per track
# with no gap except the free track on either side of a clock pin, and clk
# beside axi_aclk.
set die [$block getDieArea]
set band_low [um $south_top]
set band_high [um $north_bottom]
set west_of_banks [um [[[dict get $banks 2] getBBox] xMin]]
set regions [dict create west [list $band_low $band_high] east [list [um $stack_top] $band_high] \
  south [list [um [$die xMin]] $west_of_banks]]
set grouped {}
set place [dict create]
foreach group {WEST EAST SOUTH SCAN} {
  set edge [lindex $::env(${group}_PIN_PLACE) 0]
  set layer [expr {$edge eq "south" ? "Metal2" : "Metal3"}]
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set previous ""
  foreach name [group_ports $::env(${group}_PINS)] {
    lappend grouped $name
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    if {$bpin eq ""} {
      miss "port $name has no pin"
      continue
    }
    set shape [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    if {[$shape xMin] == [$die xMin]} {
      set side west
    } elseif {[$shape xMax] == [$die xMax]} {
      set side east
    } elseif {[$shape yMin] == [$die yMin]} {
      set side south
    } else {
      set side north
    }
    set position [expr {$edge eq "south" ? $x : $y}]
    dict set place $name $position
    lassign [dict get $regions $edge] low high
    if {$side ne $edge || $position < $low || $position > $high} {
      miss "port $name of group $group on the $side edge at ([format %.2f $x], [format %.2f $y])"
    }
    if {abs($position / $pitch - round($position / $pitch)) > 0.001} {
      miss "port $name of group $group is off the $layer tracks"
    }
    if {[[$shape getTechLayer] getName] ne $layer} {
      miss "port $name on [[$shape getTechLayer] getName], not $layer"
    }
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
      miss "port $name is not fixed"
    }
    set step [expr {$name in $::env(SPACED_PINS) || $previous in $::env(SPACED_PINS) ? 2 : 1}]
    if {$previous ne "" && abs($position - [dict get $place $previous] - $step * $pitch) > 0.001} {
      miss "port $name of group $group is [format %.2f [expr {$position - [dict get $place $previous]}]] um from $previous, not $step tracks"
    }
    set previous $name
  }
  puts [format "Pin group %s: %d pins on the %s edge, %s, %.2f to %.2f um" $group \
    [llength [group_ports $::env(${group}_PINS)]] $edge $layer \
    [dict get $place [lindex [group_ports $::env(${group}_PINS)] 0]] [dict get $place $previous]]
}
if {![dict exists $place clk] || ![dict exists $place axi_aclk] ||
    abs(abs([dict get $place clk] - [dict get $place axi_aclk]) - 0.96) > 0.001} {
  miss "clk and axi_aclk are not side by side"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          miss "supply pin $name on [[$shape getTechLayer] getName]"
        }
      }
    }
  } elseif {[lsearch -exact $grouped $name] < 0} {
    miss "port $name is in no pin group"
  }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5 and TopMetal2 is left to the top level.
set max_layer [$block getMaxRoutingLayer]
set metal5 [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
if {$max_layer > $metal5} {
  miss "signal routing reaches level $max_layer, above Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        miss "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers and scan flops to its scan output.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop $inst]
    }
    if {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_dlygate*} [$master getName]]} {
      set result [next_flop [[$inst findITerm X] getNet]]
      if {$result ne ""} {
        return $result
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  return ""
}

set first_stages {}
foreach port {rst_n axi_aresetn} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [$iterm getInst]
    }
  }
}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $inst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set clock_of $inst [get_name $clock]
    }
  }
}
# No chain is longer than an eighth of the flops, rounded up, and only one
# changes clock, once. The scan wire is the Manhattan distance from pin to pin along each chain.
proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [lindex [[lindex [$object getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

set chains 0
set chained 0
set lengths {}
set crossings 0
set scan_wire 0.0
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set point [pin_point [$block findBTerm "scan_in\[$i\]"]]
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set clocks {}
  set length 0
  set wire 0
  set last ""
  while {$net ne "NULL"} {
    lassign [next_flop $net] kind object
    if {$kind eq "flop"} {
      if {$last in $first_stages && [lindex [next_flop [[$last findITerm Q] getNet]] 1] ne $object} {
        miss "chain $i leaves synchronizer stage [$last getName] for another flop"
      }
      set next [pin_point [$object findITerm SCD]]
      incr wire [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      set point [pin_point [$object findITerm Q]]
      incr length
      set clock [dict get $clock_of $object]
      if {[llength $clocks] && [lindex $clocks end] ne $clock} {
        incr crossings
      }
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
      set last $object
      set net [[$object findITerm Q] getNet]
    } else {
      break
    }
  }
  if {$kind ne "port" || [$object getName] ne "scan_out\[$i\]"} {
    if {$length} {
      miss "chain $i from scan_in\[$i\] does not reach scan_out\[$i\]"
    }
    continue
  }
  set next [pin_point $object]
  incr wire [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
  if {$last in $first_stages} {
    miss "chain $i ends on synchronizer stage [$last getName]"
  }
  puts [format "Chain %d: %d flops on %s, scan wire %.1f mm" $i $length [join $clocks " then "] [expr {$wire / $dbu / 1000}]]
  lappend lengths $length
  set scan_wire [expr {$scan_wire + $wire / $dbu / 1000}]
  incr chains
  incr chained $length
}
set flops [llength [dict keys $clock_of]]
if {$chains} {
  puts [format "Scan chains: %d, %d to %d flops, %d clock crossings, scan wire %.1f mm" \
    $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $crossings $scan_wire]
  if {$chains != $::env(SCAN_CHAINS)} {
    miss "$chains scan chains, expected $::env(SCAN_CHAINS)"
  }
  if {[tcl::mathfunc::max {*}$lengths] > ceil(double($flops) / $::env(SCAN_CHAINS))} {
    miss "longest chain has [tcl::mathfunc::max {*}$lengths] flops, over [expr {int(ceil(double($flops) / $::env(SCAN_CHAINS)))}]"
  }
  if {$crossings > [llength $::env(SCAN_CLOCKS)] - 1} {
    miss "chains change clock $crossings times"
  }
  if {$chained != $flops} {
    miss "$chained of $flops flops are on a chain"
  }
} else {
  puts "Scan chains not stitched yet"
}

if {$errors} {
  puts "FLOORPLAN CHECK FAILED: $errors misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
