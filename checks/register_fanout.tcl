set limit 24   ;# loads a datapath register may drive after routing

proc fail {message} {
  puts "FANOUT FAIL: $message"
  exit 1
}

# A synthesized netlist can be read in place of a database, to count loads
# before any buffering.
if {[info exists ::env(NETLIST)]} {
  if {![file exists $::env(NETLIST)]} {
    fail "no netlist $::env(NETLIST)"
  }
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} elseif {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] loads.tcl]

set registers {}
set reset_drivers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm Q] eq "NULL"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  lassign [loads_of $net] count resets
  if {$resets} {
    incr reset_drivers
    continue
  }
  lappend registers [list $count [$inst getName]]
}
if {![llength $registers]} {
  fail "no registers in $::env(ODB)"
}

# REPORT
set registers [lsort -integer -decreasing -index 0 $registers]
set over [lmap entry $registers {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
puts "Registers: [llength $registers] datapath, $reset_drivers driving resets (not counted)"
puts "Highest fanout:"
foreach entry [lrange $registers 0 14] {
  puts [format "  %4d  %s" {*}$entry]
}
if {[llength $over]} {
  foreach entry $over {
    puts [format "Over %d: %4d  %s" $limit {*}$entry]
  }
  fail "[llength $over] registers drive more than $limit loads"
}
puts "FANOUT PASS: no datapath register drives more than $limit loads, the highest [lindex $registers 0 0]"
