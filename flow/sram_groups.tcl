# SRAM REGISTER GROUPS
# Each SRAM clock port is timed against the registers that capture its read data,
# or for a write-only port those that launch its data and address, found through
# up to 12 levels of logic. The clock-tree check reads the same groups, and the
# placement and floorplan check read the capture groups below.
proc registers_from {nets forward} {
  return [lindex [logic_cone $nets $forward] 0]
}

# The registers and the combinational cells met through up to 12 levels of logic
# from the nets, forward or backward, as {registers cells}
proc logic_cone {nets forward} {
  set found {}
  set cells {}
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
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list [dict keys $found] [dict keys $cells]]
}

proc port_nets {inst pattern} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [by_name $nets]
}

# Database objects without repeats, in order of name. A Tcl name of a database
# object holds its address, which differs from run to run, so objects are never
# sorted by it.
proc by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Capture registers of the read data, else launch registers of data and address
proc sram_registers {inst port} {
  set registers [registers_from [port_nets $inst "${port}_DOUT*"] 1]
  if {[llength $registers]} {
    return [list capture $registers]
  }
  set registers [registers_from [concat [port_nets $inst "${port}_DIN*"] [port_nets $inst "${port}_ADDR*"]] 0]
  return [list launch [by_name $registers]]
}

# CLOCK ARRIVALS BY CORNER
# The tree stage and the func ECO both place an SRAM clock pin against the mean
# of its registers at every corner loaded in the session.
# The latest rising arrival at a pin for each corner, as {corner ns}
proc corner_arrivals {pin_name} {
  set times {}
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
      dict set times $corner $time
    }
  }
  $paths finish
  return $times
}

# The pin's offset from the mean of its registers at each corner
proc corner_offsets {pin_name registers} {
  set sums {}
  foreach inst $registers {
    dict for {corner time} [corner_arrivals [$inst getName]/CLK] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set offsets {}
  dict for {corner time} [corner_arrivals $pin_name] {
    dict set offsets $corner [expr {$time - [dict get $sums $corner] / [llength $registers]}]
  }
  return $offsets
}

# The largest offset of any corner, either way, and the offsets as text.
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}

proc offset_text {offsets} {
  return [join [lmap {corner offset} $offsets {format "%+.3f ns at %s" $offset $corner}] ", "]
}

# READ CAPTURE
# The read data pins of a port, sorted by name, each as {pin registers}, with the
# capture registers and the cells between the pins and their data inputs, as
# {pins registers cells}. Empty for a port that is not read.
proc capture_group {inst port} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  set pins [lmap pin [lsort -dictionary -index 0 $pins] {lindex $pin 1}]
  lassign [logic_cone [port_nets $inst "${port}_DOUT*"] 1] registers forward_cells
  if {![llength $registers]} {
    return {}
  }
  set inputs {}
  foreach register $registers {
    lappend inputs [[$register findITerm D] getNet]
  }
  set behind [lindex [logic_cone [by_name $inputs] 0] 1]
  set cells [lmap cell $forward_cells {expr {$cell in $behind ? $cell : [continue]}}]
  set by_pin [lmap pin $pins {list $pin [registers_from [list [$pin getNet]] 1]}]
  return [list $by_pin $registers $cells]
}

# Manhattan distance in um from each read data pin to each capture register it
# feeds, as a list
proc capture_distances {by_pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distances {}
  foreach entry $by_pin {
    lassign $entry pin registers
    set box [$pin getBBox]
    foreach register $registers {
      set cell [$register getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      lappend distances [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    }
  }
  return $distances
}
