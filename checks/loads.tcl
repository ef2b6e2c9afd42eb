# LOADS THROUGH BUFFERS
# A register's loads are the sinks reached through buffers, inverters and hold
# delay cells. The scan input of the next flop in its chain is a test load and is
# not counted. A register that reaches an asynchronous reset pin feeds the reset
# tree and is no datapath register. Antenna diodes add capacitance but no load.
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
      } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      } elseif {$pin eq "RESET_B"} {
        incr resets
      } elseif {$pin ne "SCD"} {
        incr count
      }
    }
  }
  return [list $count $resets]
}
