source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
read_db $::env(IN)
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/sram_groups.tcl
source $::env(FLOW_DIR)/clock_routes.tcl

proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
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

# CLEAR BRANCHES
# Every sink of a buffered tree net is reached from its driver without a trip
# round a macro (see clear_branches).
clear_branches

# LEAF BALANCE
# clk's early leaves are delayed to within CTS_LEAF_SKEW of its latest register
# (see balance_leaves). The SRAM clock pins and the trees' balance follow.
balance_leaves clk $::env(CTS_LEAF_SKEW) estimate_all ""

# SRAM CLOCK PINS
# Each pin gets a buffer of its own that drives the pin alone. On record-3 the
# buffers stood at the pins and hung on nets whose drivers lay 340 to 770 um
# away: the router took those branches around the macros, and after routing the
# pins came 0.08 to 0.14 ns later than estimated here, against 0.04 to 0.05 ns
# where the driver lay within 170 um. So the buffer now stands beside its
# feeder's driver and the long wire is a net of its own. A feeder is taken first
# if an L-shaped path from its driver to the point outside the halo by the pin
# crosses no macro. A feeder a stage earlier may feed the pin through a relay
# beside its driver, with the pin's buffer halfway along the path, so that no
# wire is much longer than a trunk's, since a single wire of 1.1 mm put the pin
# 0.09 ns late at the fast corner while it was on time at the slow one.
# Among the clear feeders with room, those whose driver's arrival, the leaf
# stages and the wire come within the tolerance of the mean of the pin's
# registers are tried shortest path first, and the rest follow by how near they
# come. Only feeders of the pin's own clock count, because equivalence holds the
# macro to its clock even where its registers sit behind a clock gate.
sta::find_timing_cmd 1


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

# The point halfway along an L-shaped path
proc halfway {x0 y0 x1 y1 path} {
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  if {$path == 2} {
    set first [expr {abs($y1 - $y0)}]
    if {$half <= $first} {
      return [list $x0 [expr {$y0 + ($y1 > $y0 ? $half : -$half)}]]
    }
    set rest [expr {$half - $first}]
    return [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
  }
  set first [expr {abs($x1 - $x0)}]
  if {$half <= $first} {
    return [list [expr {$x0 + ($x1 > $x0 ? $half : -$half)}] $y0]
  }
  set rest [expr {$half - $first}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

# The tree's buffered nets by the top of their branch
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  # A leaf's delay chain takes no other load.
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[lsearch -glob $loads *leaf_delay_*] >= 0} continue
  dict lappend tree_nets [clock_root $net] $net
}

set max_fanout $::env(CTS_CLUSTER_SIZE)
set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set wire_delay $::env(CTS_SRAM_WIRE_DELAY)
set halo [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set all_choices {}
set buffers {}
set side_points {}
foreach group $sram_groups index [lsearch -all $sram_groups *] {
  lassign $group clock_pin root registers
  set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
  set mean [register_mean $registers]
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  # Leaf stage of the registers, from their leaf buffer's input to their clock
  # pin, on whichever tree they lie
  set stages {}
  foreach inst $registers {
    set leaf [clock_net_of $inst]
    if {$leaf eq "NULL" || [feeder_of $leaf] eq "NULL"} continue
    lappend stages [expr {[arrival_at [$inst getName]/CLK] - [arrival_at [[[$leaf getFirstOutput] getInst] getName]/A]}]
  }
  set stage [expr {[llength $stages] ? [tcl::mathop::+ {*}$stages] / [llength $stages] : 0.0}]

  # The point outside the halo on the macro side nearest the pin
  set macro_box [[$clock_pin getInst] getBBox]
  set sides [list \
    [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $halo}] $pin_y] \
    [list [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $halo}] $pin_y] \
    [list [expr {$pin_y - [$macro_box yMin]}] $pin_x [expr {[$macro_box yMin] - $halo}]] \
    [list [expr {[$macro_box yMax] - $pin_y}] $pin_x [expr {[$macro_box yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance side_x side_y
  lappend side_points [list $side_x $side_y]

  set choices {}
  if {[dict exists $tree_nets $root]} {
    foreach feeder [dict get $tree_nets $root] {
      if {[net_loads $feeder] >= $max_fanout} continue
      lassign [[[$feeder getFirstOutput] getInst] getLocation] x y
      set length [expr {(abs($x - $side_x) + abs($y - $side_y)) / double($dbu)}]
      set path [clear_path $x $y $side_x $side_y]
      foreach relays {0 1} {
        set estimate [expr {[arrival_at [driver_output $feeder]] + (1 + $relays) * $stage + $wire_delay * $length / 1000.0}]
        lappend choices [list $feeder $relays [expr {max($path, 1)}] [expr {$path == 0}] \
          [expr {$length / (1 + $relays)}] [expr {$estimate - $mean}]]
      }
    }
  }
  if {![llength $choices]} {
    fail "no feeder net for $name"
  }
  puts [format "SRAM clock %s: %d choices, %d with a clear path, registers' mean %.3f ns, leaf stage %.3f ns" \
    $name [llength $choices] [llength [lsearch -all -index 3 $choices 0]] $mean $stage]
  lappend all_choices $choices

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  lappend buffers $buffer
}

# A choice puts the pin's buffer beside the feeder's driver, or a relay there and
# the pin's buffer halfway to the pin.
proc feed {index choice} {
  lassign $choice feeder relays path
  set block [ord::get_db_block]
  set buffer [lindex $::buffers $index]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set relay [$block findInst sram_clock_relay_$index]
  if {$relay ne "NULL"} {
    set relay_net [[$relay findITerm X] getNet]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $relay_net
  }
  set driver [[$feeder getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set x [expr {$x + [[$driver getMaster] getWidth]}]
  if {$relays} {
    set relay [odb::dbInst_create $block $::buffer_master sram_clock_relay_$index]
    set relay_net [odb::dbNet_create $block sram_clock_relay_net_$index]
    $relay_net setSigType CLOCK
    $relay setLocation $x $y
    $relay setPlacementStatus PLACED
    [$relay findITerm A] connect $feeder
    [$relay findITerm X] connect $relay_net
    $input connect $relay_net
    lassign [halfway $x $y {*}[lindex $::side_points $index] $path] x y
  } else {
    $input connect $feeder
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The next choice for a pin: clear paths first; then those whose estimate,
# corrected by what its kind (with or without a relay) measured last for this pin,
# comes within the tolerance, shortest wire first; then the rest by how near
# they come. Choices tried or without room drop out.
proc next_choice {index} {
  set ranked {}
  foreach choice [lindex $::all_choices $index] number [lsearch -all [lindex $::all_choices $index] *] {
    lassign $choice feeder relays path blocked wire error
    if {$number in [lindex $::tried $index] || [net_loads $feeder] >= $::max_fanout} continue
    set error [expr {abs($error + [dict get [lindex $::bias $index] $relays])}]
    set near [expr {$error <= $::env(CTS_SRAM_TOLERANCE)}]
    lappend ranked [list $blocked [expr {!$near}] [expr {$near ? $wire : $error}] $number]
  }
  if {![llength $ranked]} {
    return -1
  }
  return [lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $ranked]]] 0 3]
}

# Every choice of a round is made before the buffers are timed, because each
# connection has the tree timed again. A pin that then arrives too far from its
# registers at either corner takes its next choice.
set count [llength $sram_groups]
set places [lrepeat $count -1]
set tried [lrepeat $count {}]
set bias [lrepeat $count {0 0.0 1 0.0}]
set best [lrepeat $count {}]
set misplaced [lsearch -all $places -1]
for {set round 0} {$round < 8 && [llength $misplaced]} {incr round} {
  foreach index $misplaced {
    set next [next_choice $index]
    if {$next < 0} continue
    feed $index [lindex $all_choices $index $next]
    lset places $index $next
    lset tried $index end+1 $next
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set misplaced {}
  foreach group $sram_groups index [lsearch -all $places *] {
    lassign $group clock_pin root registers
    set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    set offsets [corner_offsets $name $registers]
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
    lassign [lindex $all_choices $index [lindex $places $index]] feeder relays path blocked wire error
    lset bias $index [dict replace [lindex $bias $index] $relays [expr {[dict get $offsets slow] - $error}]]
    lassign [[lindex $buffers $index] getLocation] x y
    puts [format "SRAM clock %s from %s with %d relays, %.0f um wires, buffer %.0f um from the pin, %s from the mean of its registers" \
      $name [$feeder getName] $relays $wire \
      [expr {(abs($x - [[$clock_pin getBBox] xCenter]) + abs($y - [[$clock_pin getBBox] yCenter])) / double($dbu)}] \
      [join [lmap {corner offset} $offsets {format "%+.3f ns at %s" $offset $corner}] ", "]]
    if {![llength [lindex $best $index]] || $worst < [lindex $best $index 0]} {
      lset best $index [list $worst [lindex $places $index]]
    }
    if {$worst > $::env(CTS_SRAM_TOLERANCE)} {
      lappend misplaced $index
    }
  }
}

# A pin still outside the tolerance goes back to the best choice it was tried on.
foreach index $misplaced {
  lassign [lindex $best $index] worst place
  set choice [lindex $all_choices $index $place]
  if {$place == [lindex $places $index] || [net_loads [lindex $choice 0]] >= $max_fanout} continue
  feed $index $choice
  lset places $index $place
  puts [format "SRAM clock buffer %s back on %s, %.3f ns off at worst" [[lindex $buffers $index] getName] \
    [[lindex $choice 0] getName] $worst]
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
