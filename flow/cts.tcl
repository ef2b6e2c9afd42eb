source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
read_db $::env(IN)
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/sram_groups.tcl

proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net at the top of a tree branch: up through buffers to a port or a clock gate.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set sram_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set registers [lindex [sram_registers $inst $port] 1]
    if {![llength $registers]} {
      fail "no registers found for [$inst getName]/${port}_CLK"
    }
    set root [clock_root [$clock_pin getNet]]
    puts "SRAM clock [$inst getName]/${port}_CLK: [llength $registers] registers, clock $root"
    lappend sram_groups [list $clock_pin $root $registers]
  }
}

# The tree builder gives macros a tree of their own, which clocked the SRAMs well
# apart from their registers. Their clock pins come off before the tree and go
# onto a leaf of their register group after it.
foreach group $sram_groups {
  [lindex $group 0] disconnect
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so the leaves are clustered
# to at most that and the root is buffered at a fixed distance.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

# REGISTERS ON TRUNK NETS
# The tree builder leaves a few registers on nets that also feed its buffers. Their
# wires are long, and one such clock pin reached 166 ps of slew at the typical
# corner, over the 150 ps limit. Each such group gets a leaf buffer of its own.
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set tree_buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      incr tree_buffers
    }
  }
  if {$tree_buffers < 2} continue

  # Register clock pins are taken from the timing graph, because odb names carry
  # escapes that get_pins reads differently.
  set sinks {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] ne "input" || ![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue
    lappend sinks $pin
    lassign [[sta::sta_to_db_inst $cell] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  if {![llength $sinks]} continue
  set count [llength $sinks]
  insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -net [$net getName] -load_pins $sinks \
    -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
    -buffer_name trunk_leaf_$trunk_leaves -net_name trunk_leaf_net_$trunk_leaves
  incr trunk_leaves
}
puts "Registers on trunk nets moved onto $trunk_leaves new leaves"

# SRAM CLOCK PINS
# Each pin gets a buffer of its own just outside the macro's halo, fed from a net
# one level above the leaves. On a shared leaf, bank 3's pin hung on 1,100 um of
# the leaf's routed wire and came out 0.22 ns after its registers, against 0.085 ns
# estimated here. The feeder is the one whose arrival plus a leaf stage lies
# nearest the mean of the registers, among the feeders with room that drive their
# leaves or the leaves nearest the pin. Only feeders of the pin's own clock count,
# because equivalence holds the macro to its clock even where its registers sit
# behind a clock gate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing_cmd 1
proc arrival_at {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
}

proc register_mean {registers} {
  set times [lmap inst $registers {arrival_at [$inst getName]/CLK}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc feeder_of {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

proc sink_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [arrival_at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return 0.0
}

proc net_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] || [string match trunk_leaf_net_* [$net getName]]} {
    dict lappend leaves [clock_root $net] $net
  }
}
set max_fanout $::env(CTS_CLUSTER_SIZE)
set buffer_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set halo [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set ranking {}
set buffers {}
foreach group $sram_groups index [lsearch -all $sram_groups *] {
  lassign $group clock_pin root registers
  set mean [register_mean $registers]
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  # Leaf stage of the registers, from their leaf buffer's input to their clock pin
  set feeders {}
  set stages {}
  foreach inst $registers {
    set leaf [clock_net_of $inst]
    if {$leaf eq "NULL" || [clock_root $leaf] ne $root || [set feeder [feeder_of $leaf]] eq "NULL"} continue
    lappend feeders $feeder
    lappend stages [expr {[arrival_at [$inst getName]/CLK] - [arrival_at [[[$leaf getFirstOutput] getInst] getName]/A]}]
  }
  set stage [expr {[llength $stages] ? [tcl::mathop::+ {*}$stages] / [llength $stages] : 0.0}]
  if {[dict exists $leaves $root]} {
    set near {}
    foreach leaf [dict get $leaves $root] {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    foreach entry [lrange [lsort -integer -index 0 $near] 0 19] {
      set feeder [feeder_of [lindex $entry 1]]
      if {$feeder ne "NULL"} {
        lappend feeders $feeder
      }
    }
  }
  set ranked {}
  foreach feeder [lsort -unique $feeders] {
    if {[clock_root $feeder] ne $root} continue
    lappend ranked [list [expr {abs([sink_arrival $feeder] + $stage - $mean)}] $feeder]
  }
  if {![llength $ranked]} {
    fail "no feeder net for [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
  }
  lappend ranking [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

  # The buffer stands outside the macro side nearest the pin
  set macro_box [[$clock_pin getInst] getBBox]
  set sides [list \
    [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $halo}] $pin_y] \
    [list [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $halo}] $pin_y] \
    [list [expr {$pin_y - [$macro_box yMin]}] $pin_x [expr {[$macro_box yMin] - $halo}]] \
    [list [expr {[$macro_box yMax] - $pin_y}] $pin_x [expr {[$macro_box yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  lappend buffers $buffer
}

# Every choice is made before the buffers are connected, because each connection
# has the tree timed again. A pin that then arrives too far from its registers
# moves to the next feeder in its ranking.
set places [lrepeat [llength $sram_groups] -1]
set best [lrepeat [llength $sram_groups] {}]
set misplaced [lsearch -all $places -1]
for {set round 0} {$round < 6 && [llength $misplaced]} {incr round} {
  foreach index $misplaced {
    set input [[lindex $buffers $index] findITerm A]
    set candidates [lindex $ranking $index]
    set place [lindex $places $index]
    for {set next [expr {$place + 1}]} {$next < [llength $candidates]} {incr next} {
      if {[net_loads [lindex $candidates $next]] < $max_fanout} break
    }
    if {$next >= [llength $candidates]} continue
    if {$place >= 0} {
      $input disconnect
    }
    $input connect [lindex $candidates $next]
    lset places $index $next
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set misplaced {}
  foreach group $sram_groups index [lsearch -all $places *] {
    lassign $group clock_pin root registers
    set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    set offset [expr {[arrival_at $name] - [register_mean $registers]}]
    set feeder [[[lindex $buffers $index] findITerm A] getNet]
    puts [format "SRAM clock %s from %s, %+.3f ns from the mean of its registers" $name [$feeder getName] $offset]
    if {![llength [lindex $best $index]] || abs($offset) < abs([lindex $best $index 0])} {
      lset best $index [list $offset [lindex $places $index]]
    }
    if {abs($offset) > $::env(CTS_SRAM_TOLERANCE)} {
      lappend misplaced $index
    }
  }
}

# A pin still outside the tolerance goes back to the best feeder it was tried on.
foreach index $misplaced {
  lassign [lindex $best $index] offset place
  set feeder [lindex $ranking $index $place]
  set input [[lindex $buffers $index] findITerm A]
  if {$place == [lindex $places $index] || [net_loads $feeder] >= $max_fanout} continue
  $input disconnect
  $input connect $feeder
  puts [format "SRAM clock buffer %s back on %s, %+.3f ns" [[lindex $buffers $index] getName] [$feeder getName] $offset]
}

# TREE BALANCE
# Both clocks are timed together, so the earlier tree gets a chain of buffers at
# its root. The first buffer also shortens the port's own wire, so the chain is
# sized from the delay of the second.
estimate_parasitics -placement
set core [mean_clock_arrival clk slow]
set axi [mean_clock_arrival axi_aclk slow]
puts [format "Mean arrival at slow: clk %.3f ns, axi_aclk %.3f ns" $core $axi]
set port [expr {$core < $axi ? "clk" : "axi_aclk"}]
set pin [[$block findBTerm $port] getBBox]
set location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yMax] / double($dbu) + 20}]]
set count 0
set chain 1
set step 0.0
while {abs($core - $axi) >= max($::env(CTS_BALANCE_TOLERANCE), $step / 2) && $count < 40} {
  set before [expr {abs($core - $axi)}]
  for {set link 0} {$link < $chain} {incr link} {
    set root [[[$block findBTerm $port] getNet] getName]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $root -location $location \
      -buffer_name ${port}_balance_$count -net_name ${port}_balance_$count
    incr count
  }
  estimate_parasitics -placement
  set core [mean_clock_arrival clk slow]
  set axi [mean_clock_arrival axi_aclk slow]
  puts [format "Mean arrival at slow with %d buffers: clk %.3f ns, axi_aclk %.3f ns" $count $core $axi]
  if {$count == 2} {
    set step [expr {$before - abs($core - $axi)}]
  }
  if {$step > 0} {
    set chain [expr {max(1, int(abs($core - $axi) / $step))}]
  }
}

# BALANCE TRIM
# Legalization spreads the chain's buffers out, which made its tree 0.03 ns later.
# So the balance is measured again after it. A chain still late loses its first
# buffer, and the first buffer then takes the size that brings the trees nearest.
# insert_buffer appends a number to each name, so the first buffer is found on
# the port's net: an unmatched name would have remove_buffers strip every buffer.
proc chain_lead {port} {
  set core [mean_clock_arrival clk slow]
  set axi [mean_clock_arrival axi_aclk slow]
  puts [format "Mean arrival at slow after legalization: clk %.3f ns, axi_aclk %.3f ns" $core $axi]
  return [expr {$port eq "clk" ? $axi - $core : $core - $axi}]
}

proc chain_first {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match ${port}_balance_* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  fail "no balance buffer on the $port port"
}

detailed_placement
estimate_parasitics -placement
set lead [chain_lead $port]
if {$lead < 0 && $count > 1} {
  remove_buffers [chain_first $port]
  incr count -1
  detailed_placement
  estimate_parasitics -placement
  set lead [chain_lead $port]
}
if {$count > 0} {
  set first [chain_first $port]
  set best [list [expr {abs($lead)}] $::env(CTS_ROOT_BUFFER)]
  foreach cell $::env(CTS_TRIM_BUFFERS) {
    replace_cell $first $cell
    estimate_parasitics -placement
    set lead [chain_lead $port]
    if {abs($lead) < [lindex $best 0]} {
      set best [list [expr {abs($lead)}] $cell]
    }
  }
  replace_cell $first [lindex $best 1]
  puts [format "First balance buffer %s is %s, trees %.3f ns apart" $first [lindex $best 1] [lindex $best 0]]
  detailed_placement
}

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again now that it is built.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3
report_stage cts_tree
set repair_options [list -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning]
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)
remove_rebuffer_chains $repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
report_stage cts
check_timing_setup
check_macros
check_supplies
write_db $::env(OUT)
