source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/sram_groups.tcl
read_db $::env(ODB)
load_constraints
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  load_constraints
  read_corner_parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# SRAM READ CAPTURE PATHS
# For each SRAM read port, the worst setup slack at the slow corner of the read
# paths into its capture registers and of the paths from them onward (bank mux,
# lane and tracker), with the mean and largest distance from an output pin to
# the register it feeds.
proc worst {direction pins} {
  sta::redirect_string_begin
  report_checks -$direction $pins -path_delay max -scenes slow -format summary -digits 3
  set summary [sta::redirect_string_end]
  foreach line [split $summary \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)} $line -> start end slack]} {
      return [list $slack $start $end]
    }
  }
  fail "no path summary $direction [llength $pins] pins"
}

set block [ord::get_db_block]
set ports 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set group [capture_group $inst $port]
    if {![llength $group]} continue
    lassign $group by_pin registers
    set distances [capture_distances $by_pin]
    set data [lmap register $registers {get_pins "[$register getName]/D"}]
    set clocks [lmap register $registers {get_pins "[$register getName]/CLK"}]
    lassign [worst to $data] read_slack read_start read_end
    lassign [worst from $clocks] on_slack on_start on_end
    puts [format "Capture %s/%s: %d registers, %.0f um mean and %.0f um largest from their pins; read paths %.3f ns (%s); onward %.3f ns (%s to %s)" \
      [$inst getName] $port [llength $registers] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
      [tcl::mathfunc::max {*}$distances] $read_slack $read_end $on_slack $on_start $on_end]
    incr ports
  }
}
if {$ports != 7} {
  fail "$ports SRAM read ports with capture registers, expected 7"
}
