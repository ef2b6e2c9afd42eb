# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set_thread_count $::env(THREADS)

# CONSTRAINTS AND LAYERS
proc load_constraints {} {
  read_sdc $::env(FUNC_SDC)
  # The flow frees scan_en and test_mode, so that shift paths and the synchronizer
  # bypass are timed at the core clock and get hold repair with the rest.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # Their setup belongs to the shift mode at 40 ns, which sign-off times on its
  # own, so the flow's repair leaves it alone.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  # With test_mode free, the reset pins also reach the flops through the
  # synchronizer bypass and on through their reset-to-Q arcs. That bypass is set
  # in shift mode alone, which sign-off times at 40 ns, so the flow's repair
  # leaves those paths alone and keeps the reset pins' recovery checks.
  set_false_path -setup -from [get_ports {rst_n axi_aresetn}] -through [all_registers -output_pins]
  load_wire_settings
}

proc load_wire_settings {} {
  source $::env(RC_FILE)
  scale_wire_rc $::env(RC_FILE)
  foreach corner {slow fast} {
    set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS) -corner $corner
  }
  set_dont_use [get_lib_cells [concat $::env(DONT_USE) $::env(REPAIR_DONT_USE)]]
  set_routing_layers -signal Metal2-Metal5 -clock [join [lrange $::env(CLOCK_WIRE_LAYERS) 0 1] -]
}

# CORNER PARASITICS
# Sign-off times the slow corner with 12% more wire capacitance than the nominal
# extraction and the fast corner with 12% less. Estimates and extracted files
# are scaled the same way, so that repair sees what sign-off will.
proc scale_wire_rc {rc_file} {
  set source [open $rc_file]
  set lines [split [read $source] \n]
  close $source
  foreach {corner scale} [list slow $::env(SLOW_WIRE_CAP) fast $::env(FAST_WIRE_CAP)] {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance]} continue
      regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}] -corner $corner" line
      eval $line
    }
  }
}

proc read_corner_parasitics {stem} {
  foreach {corner scale} [list slow $::env(SLOW_WIRE_CAP) fast $::env(FAST_WIRE_CAP)] {
    set source [open $stem.spef]
    set target [open ${stem}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> unit name]} {
        set line "*C_UNIT [expr {$unit * $scale}] $name"
      }
      puts $target $line
    }
    close $source
    close $target
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# PIN GROUPS
# The ports of a group in edge order, each bus in bit order.
proc group_ports {signals} {
  set ports {}
  foreach signal $signals {
    set bits [get_ports -quiet $signal]
    if {[llength $bits] == 0} {
      set bits [get_ports -quiet "${signal}\[*\]"]
    }
    if {[llength $bits] == 0} {
      fail "no port $signal"
    }
    set bits [lsort -command {apply {{a b} {
      regexp {\[(\d+)\]$} [get_name $a] -> x
      regexp {\[(\d+)\]$} [get_name $b] -> y
      expr {[info exists x] && [info exists y] ? $x - $y : 0}
    }}} $bits]
    lappend ports {*}[lmap bit $bits {get_name $bit}]
  }
  return $ports
}

# CHECKS
proc fail {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

proc check_timing_setup {} {
  # check_setup returns 1 when it finds nothing
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "check_setup found unconstrained or unclocked items"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "Macros: [llength $macros] fixed inside the core, on grid, without overlap"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not on their supply net"
  }
  puts "Supplies: every supply pin is on its net"
}
