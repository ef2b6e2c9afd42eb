# SRAM REGISTER GROUPS
# Each SRAM clock port is timed against the registers that capture its read data,
# or for a write-only port those that launch its data and address, found through
# up to 12 levels of logic. The clock-tree check reads the same groups.
proc registers_from {nets forward} {
  set found {}
  set seen {}
  for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
            dict set found $inst 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

proc port_nets {inst pattern} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# Capture registers of the read data, else launch registers of data and address
proc sram_registers {inst port} {
  set registers [registers_from [port_nets $inst "${port}_DOUT*"] 1]
  if {[llength $registers]} {
    return [list capture $registers]
  }
  set registers [registers_from [concat [port_nets $inst "${port}_DIN*"] [port_nets $inst "${port}_ADDR*"]] 0]
  return [list launch [lsort -unique $registers]]
}
