source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN)
load_constraints

# SRAM READ CAPTURE
# The plan puts each SRAM's capture registers within about 100 um of its output
# pins. Left to the placer on release-3, bank 1's lay 423 um from their pins on
# average and up to 914 um, pulled toward the lane, and the worst path spent
# 0.34 ns in two wire buffers ahead of its capture mux. So each read port's
# capture registers, with the cells between its output pins and them, form a
# group held to a strip along the macro's pin edge, just outside its halo, over
# the span of the output pins. The strip is CAPTURE_ROWS rows deep, or deeper
# where the group would fill more than CAPTURE_DENSITY of it, and its edges lie
# on the row and site grid. The macros, sides and pins are found from the
# database. The global placer stopped on such thin regions (GPL-0305), so each
# group is laid into its strip first, pin by pin, and held fixed while the rest
# is placed around it. The strip then becomes the group's placement region, in
# which legalization keeps it.
source $::env(FLOW_DIR)/sram_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set margin [expr {round($::env(CAPTURE_MARGIN) * $dbu)}]
proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# Cells go in pin order, each into the row where it lands nearest its pin.
proc lay_strip {strip by_pin cells} {
  lassign $strip low bottom high top
  set rows {}
  for {set y $bottom} {$y + $::row_height <= $top} {incr y $::row_height} {
    dict set rows $y $low
  }
  set laid {}
  foreach entry [lsort -integer -index 0 [lmap entry $by_pin {list [[[lindex $entry 0] getBBox] xCenter] {*}$entry}]] {
    lassign $entry pin_x pin registers
    set members {}
    foreach cell [lindex [logic_cone [list [$pin getNet]] 1] 1] {
      if {$cell in $cells && ![dict exists $laid $cell]} {
        lappend members $cell
      }
    }
    foreach register $registers {
      if {![dict exists $laid $register]} {
        lappend members $register
      }
    }
    foreach cell $members {
      set width [[$cell getMaster] getWidth]
      set want [snap_down [expr {$pin_x - $width / 2}] $low $::site_width]
      set best {}
      dict for {y free} $rows {
        set x [expr {max($want, $free)}]
        if {$x + $width > $high} {
          set x [expr {$high - $width}]
          if {$x < $free} continue
        }
        if {![llength $best] || abs($x - $want) < abs([lindex $best 0] - $want)} {
          set best [list $x $y]
        }
      }
      if {![llength $best]} {
        fail "no room in capture strip for [$cell getName]"
      }
      lassign $best x y
      $cell setOrient R0
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      dict set rows $y [expr {$x + $width}]
      dict set laid $cell 1
    }
  }
  return [dict keys $laid]
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set captures {}
foreach inst $macros {
  foreach port {A B} {
    set group [capture_group $inst $port]
    if {![llength $group]} continue
    lassign $group by_pin registers cells
    set pins [lmap entry $by_pin {lindex $entry 0}]
    set xs [lmap pin $pins {[$pin getBBox] xCenter}]
    set ys [lmap pin $pins {[$pin getBBox] yCenter}]
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set side [lindex [lsort -integer -index 0 [list \
      [list [expr {$pin_x - [$box xMin]}] west] [list [expr {[$box xMax] - $pin_x}] east] \
      [list [expr {$pin_y - [$box yMin]}] south] [list [expr {[$box yMax] - $pin_y}] north]]] 0 1]
    if {$side ni {south north}} {
      fail "[$inst getName] has its output pins on its $side side, where no capture strip is laid"
    }
    set area 0
    foreach cell [concat $registers $cells] {
      set area [expr {$area + [[$cell getMaster] getWidth] * double([[$cell getMaster] getHeight])}]
    }
    set low [snap_down [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$core xMin])}] [$core xMin] $site_width]
    set high [snap_down [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$core xMax])}] [$core xMin] $site_width]
    set depth [expr {max($::env(CAPTURE_ROWS) * $row_height, $area / ($high - $low) / $::env(CAPTURE_DENSITY))}]
    if {$side eq "south"} {
      set top [snap_down [expr {[$box yMin] - $halo}] [$core yMin] $row_height]
      set bottom [snap_down [expr {round($top - $depth)}] [$core yMin] $row_height]
    } else {
      set bottom [snap_up [expr {[$box yMax] + $halo}] [$core yMin] $row_height]
      set top [snap_up [expr {round($bottom + $depth)}] [$core yMin] $row_height]
    }
    set strip [list $low $bottom $high $top]
    set members [lay_strip $strip $by_pin $cells]
    set name "capture_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$port"
    lappend captures [list $name $strip $members]
    puts [format "Capture group %s: %d registers and %d cells in front, %.0f um2, strip %.1f to %.1f x %.1f to %.1f um on the %s side" \
      $name [llength $registers] [llength $cells] [expr {$area / $dbu / $dbu}] \
      {*}[lmap value [list $low $high $bottom $top] {expr {$value / double($dbu)}}] $side]
  }
}

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
foreach capture $captures {
  lassign $capture name strip members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  set group [odb::dbGroup_create $region $name]
  foreach cell $members {
    $cell setPlacementStatus PLACED
    $group addInst $cell
  }
}
# Timing-driven placement keeps some of its buffers, which need their supplies.
global_connect

# SCAN CHAINS
# Chains are stitched by location, and none is longer than an eighth of the
# flops, rounded up. The axi_aclk flops fill the start of the first chain,
# which then crosses once to clk. Both clock ports carry the same scan clock
# in mode shift, so the crossing is timed there like any other shift path.
# The clk flops are cut into strips from west to east, one per chain, and each
# chain runs from its scan input pin through its strip to its scan output pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Units are visited nearest first from the chain's start, and crossed hops are
# then undone by reversing the run between them (2-opt, within a window).
proc chain_order {units start finish} {
  set count [llength $units]
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  set left {}
  foreach unit $units {
    lappend left [llength $xs]
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set tour {0}
  set x [lindex $start 0]
  set y [lindex $start 1]
  while {[llength $left]} {
    set best_position 0
    set best_distance inf
    set position 0
    foreach node $left {
      set distance [expr {abs([lindex $xs $node] - $x) + abs([lindex $ys $node] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_position $position
      }
      incr position
    }
    set node [lindex $left $best_position]
    set left [lreplace $left $best_position $best_position]
    lappend tour $node
    set x [lindex $xs $node]
    set y [lindex $ys $node]
  }
  lappend xs [lindex $finish 0]
  lappend ys [lindex $finish 1]
  lappend tour [expr {[llength $xs] - 1}]

  set window 300
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < [llength $tour] - 3} {incr i} {
      set a [lindex $tour $i]
      set b [lindex $tour [expr {$i + 1}]]
      set last [expr {min($i + $window, [llength $tour] - 2)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $tour $j]
        set d [lindex $tour [expr {$j + 1}]]
        set before [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b]) +
                          abs([lindex $xs $c] - [lindex $xs $d]) + abs([lindex $ys $c] - [lindex $ys $d])}]
        set after [expr {abs([lindex $xs $a] - [lindex $xs $c]) + abs([lindex $ys $a] - [lindex $ys $c]) +
                         abs([lindex $xs $b] - [lindex $xs $d]) + abs([lindex $ys $b] - [lindex $ys $d])}]
        if {$after < $before} {
          set tour [lreplace $tour [expr {$i + 1}] $j {*}[lreverse [lrange $tour [expr {$i + 1}] $j]]]
          set b [lindex $tour [expr {$i + 1}]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }

  set order {}
  foreach node [lrange $tour 1 end-1] {
    lappend order {*}[lindex $units [expr {$node - 1}] 2]
  }
  return $order
}

proc pin_location {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage is followed directly by its second, so that its
# output still feeds nothing but the second stage.
set next_stage [dict create]
foreach port {rst_n axi_aresetn} {
  foreach iterm [[port_net $block $port] getITerms] {
    set first [$iterm getInst]
    if {[$iterm getMTerm] ne [[$first getMaster] findMTerm D]} continue
    set loads [lmap load [[[$first findITerm Q] getNet] getITerms] {
      expr {[[$load getMTerm] getIoType] eq "INPUT" ? [$load getInst] : [continue]}
    }]
    if {[llength $loads] != 1} {
      fail "synchronizer stage [$first getName] has [llength $loads] loads"
    }
    dict set next_stage $first [lindex $loads 0]
  }
}
set second_stages [dict values $next_stage]
puts "Synchronizers: [dict size $next_stage]"

set units_of [dict create]
set total 0
foreach clock $::env(SCAN_CLOCKS) {
  set units {}
  foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $inst]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $inst in $second_stages} continue
    set group [list $inst]
    if {[dict exists $next_stage $inst]} {
      lappend group [dict get $next_stage $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $group]
    incr total [llength $group]
  }
  dict set units_of $clock $units
}

set chains $::env(SCAN_CHAINS)
lassign $::env(SCAN_CLOCKS) first_clock last_clock
set strips [lsort -integer -index 0 [dict get $units_of $last_clock]]
set scan_enable [port_net $block scan_en]
set used 0
set stitched [llength [concat {*}[lmap unit [dict get $units_of $first_clock] {lindex $unit 2}]]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set part {}
  while {$stitched < ($chain + 1) * $total / $chains && $used < [llength $strips]} {
    set unit [lindex $strips $used]
    lappend part $unit
    incr stitched [llength [lindex $unit 2]]
    incr used
  }
  set start [pin_location $block "scan_in\[$chain\]"]
  set finish [pin_location $block "scan_out\[$chain\]"]
  set order {}
  if {$chain == 0} {
    set lead [dict get $units_of $first_clock]
    set order [chain_order $lead $start [lrange [lindex [lsort -integer -index 0 $part] 0] 0 1]]
    set start [lrange [[lindex $order end] getLocation] 0 1]
  }
  lappend order {*}[chain_order $part $start $finish]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "Chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
}
if {$used != [llength $strips]} {
  fail "scan flops left over after $chains chains"
}

# CHECKS
check_timing_setup
check_macros
check_supplies
report_design_area
write_db $::env(OUT)
