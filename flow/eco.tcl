source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/droute.tcl
read_db $::env(IN)
set ::clock_tree_built 1
load_constraints

# EXTRACTED PARASITICS
# Estimates at global route missed the long wires of some placement buffers
# (a sg13g2_buf_1 driving 0.28 pF on the sums write data) and the hold of SRAM
# inputs and scan inputs, so design rules, setup and hold are mended here once
# more with the extracted parasitics of each corner.
read_corner_parasitics [file rootname $::env(IN)]
report_stage eco_before

set record [record_connections]
global_route -start_incremental

# CLOCK LEAF TRIM
# The tree stage balanced clk's leaves on estimated wires. Routing moves them
# apart again, so early leaves get buffers once more, now on extracted wires
# (see balance_leaves), before the SRAM pins are trimmed to their registers.
source $::env(FLOW_DIR)/clock_routes.tcl
balance_leaves clk $::env(ECO_LEAF_SKEW) {sta::find_timing_cmd 0} eco_
rebalance_trees

# SRAM CLOCK TRIM
# After routing, the register trees' far branches come later than the tree
# stage estimated (on record-4 the leaf buffers of one level-5 net that runs
# round the two-port stack came 0.25 ns late), while an SRAM clock pin, which
# hangs on a net of its own, comes out about as estimated. So a pin that arrives
# early against its registers at either corner gets buffers in series, one at a
# time while the worse corner improves. A read port may stay up to ECO_SRAM_EARLY ahead,
# because its read path is the block's worst and an early clock gives it time,
# while its write paths have nanoseconds to spare. The buffers go in at the
# start of the pin's own chain, beside its feeder's driver. An edited net loses
# its extracted wire, and there the wire is short, where at the pin's buffer
# the lost 700 um read 0.07 ns too early. A late pin is left alone here. The
# reroute below moves the pins again, so each is judged once more on the
# extracted wires that follow it, and mended there (see sram_clock.tcl).
source $::env(FLOW_DIR)/sram_groups.tcl
proc sram_offsets {pin_name registers} {
  sta::find_timing_cmd 1
  return [corner_offsets $pin_name $registers]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trimmed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set name "[$inst getName]/${port}_CLK"
    lassign [sram_registers $inst $port] kind registers
    set allowed [expr {$kind eq "capture" ? $::env(ECO_SRAM_EARLY) : $::env(ECO_SRAM_TOLERANCE)}]
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    set feed [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match sram_clock_relay_* [[$feed getInst] getName]]} {
      set buffer [$feed getInst]
    }
    set offsets [sram_offsets $name $registers]
    puts "SRAM clock $name: [offset_text $offsets] from the mean of its registers"
    lassign [$buffer getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set count 0} {$count < $::env(ECO_SRAM_DELAYS)} {incr count} {
      set worst [worst_offset $offsets]
      if {[tcl::mathfunc::min {*}[dict values $offsets]] >= -$allowed} break
      set input [[$buffer findITerm A] getNet]
      insert_buffer -buffer_cell $::env(ECO_SRAM_DELAY_BUFFER) -net [$input getName] \
        -load_pins [get_pins [$buffer getName]/A] -location $location \
        -buffer_name [$buffer getName]_delay -net_name [$buffer getName]_delay_net
      set added [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      if {![string match [$buffer getName]_delay* [$added getName]]} {
        fail "no delay buffer found at [$buffer getName]/A"
      }
      set trial [sram_offsets $name $registers]
      if {[worst_offset $trial] >= $worst} {
        remove_buffers [$added getName]
        set offsets [sram_offsets $name $registers]
        break
      }
      set offsets $trial
      incr trimmed
      puts "SRAM clock $name: [$added getName] added, [offset_text $offsets]"
    }
  }
}
puts "SRAM clock trim: $trimmed buffers added"

# DESIGN RULES
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)

# SETUP
set repair_options [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning]
repair_timing {*}$repair_options -repair_tns $::env(REPAIR_TNS)
# Chains left by earlier stages are routed and stay (see remove_rebuffer_chains).
remove_rebuffer_chains $repair_options [lindex $record 0]

# HOLD, REROUTE AND CHECKS
repair_hold_and_reroute $record eco
write_db $::env(OUT)
