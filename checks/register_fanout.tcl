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

# LOADS THROUGH BUFFERS
# A register's loads are the sinks reached through buffers, inverters and hold
# delay cells. The scan input of the next flop in its chain is a test load and is
# not counted. A register that reaches an asynchronous reset pin feeds the reset
# tree and is no datapath register.
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc loads_of {net} {
  set count 0
  set resets 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    incr count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$pin eq "RESET_B"} {
        incr resets
      } elseif {$pin ne "SCD"} {
        incr count
      }
    }
  }
  return [list $count $resets]
}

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
