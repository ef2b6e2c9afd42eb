source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/droute.tcl
source $::env(FLOW_DIR)/sram_groups.tcl
read_db $::env(IN)
set ::clock_tree_built 1
load_constraints

# SRAM CLOCK HOLD, ONE ROUND
# The func ECO trims each SRAM clock pin before its reroute, and every net that
# the ECO edited is routed again afterwards. On record-8's build that moved one
# pin 0.1 ns: the trim tried a delay buffer on the net that feeds the pin's
# chain and four register leaves, took it out again, and the net, routed anew,
# came out earlier. So each pin is judged here once more on the extracted wires
# of the routed database, at both corners. A pin more than ECO_SRAM_LIMIT early
# against the mean of its registers gets a delay buffer between its own wire and
# the pin, just outside the halo; a pin more than that late loses the delay
# buffer nearest to it. Only the pin's own nets change, so no register moves.
# The edits are routed, and the next round judges them on their extracted wires
# (the Makefile runs up to ECO_SRAM_ROUNDS rounds). A round with nothing to
# mend prints SRAM CLOCKS HELD and writes nothing.
read_corner_parasitics [file rootname $::env(IN)]
report_stage sram_clock_$::env(ROUND)
sta::find_timing_cmd 1

# The delay buffer of the chain that lies nearest to the pin: one that drives the
# pin, else one at the start of the chain (see the func ECO's SRAM clock trim).
proc nearest_delay {clock_pin} {
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {[string match *_delay* [$driver getName]]} {
    return $driver
  }
  for {set step 0} {$step < 2} {incr step} {
    set source [[[$driver findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} break
    set driver [$source getInst]
    if {[string match *_delay* [$driver getName]]} {
      return $driver
    }
    if {![string match sram_clock_relay_* [$driver getName]]} break
  }
  return NULL
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [record_connections]
global_route -start_incremental
set edits 0
set unmended 0
foreach inst [by_name [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set name "[$inst getName]/${port}_CLK"
    lassign [sram_registers $inst $port] kind registers
    set offsets [corner_offsets $name $registers]
    set early [expr {[tcl::mathfunc::min {*}[dict values $offsets]] < -$::env(ECO_SRAM_LIMIT)}]
    set late [expr {[tcl::mathfunc::max {*}[dict values $offsets]] > $::env(ECO_SRAM_LIMIT)}]
    set line "SRAM clock $name: [offset_text $offsets] from the mean of its $kind registers"
    if {$early && $late} {
      puts "$line, early at one corner and late at the other: no delay mends it"
      incr unmended
    } elseif {$early} {
      lassign [macro_pin_outside $clock_pin [$inst getBBox]] x y
      set net [$clock_pin getNet]
      insert_buffer -buffer_cell $::env(ECO_SRAM_DELAY_BUFFER) -net [$net getName] \
        -load_pins [get_pins $name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_pin_delay -net_name sram_clock_pin_delay_net
      set added [[[$clock_pin getNet] getFirstOutput] getInst]
      if {![string match sram_clock_pin_delay* [$added getName]]} {
        fail "no delay buffer found at $name"
      }
      puts "$line, early: [$added getName] added at the pin"
      incr edits
    } elseif {$late} {
      set delay [nearest_delay $clock_pin]
      if {$delay eq "NULL"} {
        puts "$line, late: no delay buffer in its chain to remove"
        incr unmended
      } else {
        set delay_name [$delay getName]
        remove_buffers $delay_name
        puts "$line, late: $delay_name removed"
        incr edits
      }
    } else {
      puts "$line, within $::env(ECO_SRAM_LIMIT) ns"
    }
  }
}

if {$unmended} {
  fail "$unmended SRAM clock pins more than $::env(ECO_SRAM_LIMIT) ns from their registers that a delay buffer cannot mend"
}
if {!$edits} {
  puts "SRAM CLOCKS HELD: every SRAM clock pin within $::env(ECO_SRAM_LIMIT) ns of its registers at both corners on extracted wires"
  exit 0
}

# HOLD, REROUTE AND CHECKS
# A later SRAM clock takes hold from the SRAM's inputs, so hold is repaired again.
puts "SRAM clock round $::env(ROUND): $edits delay buffers added or removed"
repair_hold_and_reroute $record sram_clock_$::env(ROUND)
write_db $::env(OUT)
