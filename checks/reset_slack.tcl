# Reset-assertion paths: worst setup and hold slack of the paths that a reset
# launches through the cleared flops' reset-to-Q arcs, by launching clock and
# by endpoint class, in one mode at one corner a session, as sign-off times them.
#
# Environment: ODB (database), SPEF (its extracted wires at CORNER), CORNER
# (slow or fast), MODE (func or shift), and the flow's SLOW_LIBS and FAST_LIBS.
#
# A class that must have paths and has none fails the check, since that means
# the timer does not follow the reset-to-Q arcs. A negative slack fails it too.

proc fail {message} {
  puts "RESET-SLACK FAIL: $message"
  exit 1
}

foreach name {ODB SPEF CORNER MODE SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
foreach file [list $::env(ODB) $::env(SPEF) constraints/$mode.sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$check eq "max" ? "setup" : "hold"}]

# RESET PINS
# The asynchronous reset pins of the registers, through which the cleared
# flops' outputs change. The core reset clears only clk registers and the AXI
# reset only axi_aclk registers (specification, Clocks, resets and modes), so
# the registers' clock tells which reset reaches a pin.
set reset_pins [dict create]
foreach {reset clock} {core clk AXI axi_aclk} {
  dict set reset_pins $reset [all_registers -clock $clock -edge_triggered -async_pins]
  if {[llength [dict get $reset_pins $reset]] == 0} {
    fail "no reset pin of a $clock register in $::env(ODB)"
  }
}

# ENDPOINT CLASSES
# The registers' data pins (D, scan data and scan enable) by clock, and the
# SRAMs' input pins, which the timer counts as register data pins too. A path
# that ends at a reset pin is a recovery or removal check, timed apart.
set targets [dict create "clk registers" {} "axi_aclk registers" {} "SRAM pins" {} "ports" [all_outputs]]
foreach clock {clk axi_aclk} {
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
      dict lappend targets "SRAM pins" $pin
    } else {
      dict lappend targets "$clock registers" $pin
    }
  }
}
dict for {class pins} $targets {
  if {[llength $pins] == 0} {
    fail "no endpoint among the $class"
  }
}

# Classes that the design must show: each reset's clears reach the other
# domain and the ports, and the core reset's the SRAM pins. Paths into the
# registers that the same reset clears are false (constraints, reset
# assertion), so a reset's own domain shows only its synchronizer flops, if any.
set required [list \
  [list core "axi_aclk registers"] [list core ports] [list core "SRAM pins"] \
  [list AXI "clk registers"] [list AXI ports]]

set failed 0
set found_any 0
# One query for each reset and class, without -from: in this OpenSTA a query
# -from one clock after a query -from another found no path.
foreach reset {core AXI} {
  foreach class [dict keys $targets] {
    set paths [find_timing_paths -through [dict get $reset_pins $reset] -to [dict get $targets $class] \
                 -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      if {[list $reset $class] in $required} {
        puts "RESET-SLACK MISS: no path from the $reset reset to the $class in mode $mode at $corner"
        set failed 1
      }
      continue
    }
    # One path for each path group: the worst of them.
    set slack ""
    foreach path $paths {
      if {$slack eq "" || [get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    set found_any 1
    puts [format "Reset %s -> %s, %s at %s in mode %s: worst slack %.3f ns, %s to %s" \
            $reset $class $kind $corner $mode $slack $start $end]
    if {$slack < 0} {
      set failed 1
    }
  }
}
# ASSERTION BEFORE THE NEXT EDGE
# The constraints set false the paths from a reset's assertion into the
# registers that the same reset clears, since each is in reset by the next edge
# of its clock. This shows that premise at this corner: at every such register,
# the latest fall at its reset pin comes before the earliest arrival of its
# clock's next rising edge, less the setup uncertainty. Setup's corner is the
# one that binds; the check runs at both.
# The latest (max) or earliest (min) arrival of an edge at a pin.
proc arrival_at_pin {pin rf side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set arrival [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
    $paths finish
  }
  return $found
}
set uncertainty 0.26
foreach {reset clock} {core clk AXI axi_aclk} {
  set period [get_property [get_clocks $clock] period]
  set worst ""
  set count 0
  foreach cell [get_cells -filter "ref_name !~ RM_IHPSG13* && full_name !~ u_*_reset.stage*" \
                  [all_registers -clock $clock -edge_triggered -cells]] {
    set reset_pin [get_pins -of_objects $cell -filter "lib_pin_name == RESET_B"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $reset_pin] != 1 || [llength $clock_pin] != 1} {
      fail "[get_full_name $cell] has no single reset and clock pin"
    }
    set fall [arrival_at_pin $reset_pin fall max]
    set edge [arrival_at_pin $clock_pin rise min]
    if {$fall eq "" || $edge eq ""} {
      fail "no arrival at [get_full_name $reset_pin] or [get_full_name $clock_pin]"
    }
    set margin [expr {$edge + $period - $uncertainty - $fall}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin [get_full_name $cell] $fall $edge]
    }
    incr count
  }
  lassign $worst margin cell fall edge
  puts [format "Assertion %s reset at %s in mode %s: %d registers in reset before their next edge, least margin %.3f ns at %s (fall %.3f ns, edge %.3f + %.3f ns)" \
          $reset $corner $mode $count $margin $cell $fall $edge $period]
  if {$margin < 0} {
    set failed 1
  }
}

if {!$found_any} {
  fail "no reset-assertion path in mode $mode at $corner; preset and clear arcs are not followed"
}
if {$failed} {
  puts "RESET-SLACK FAIL in mode $mode at $corner"
  exit 1
}
puts "RESET-SLACK PASS in mode $mode at $corner"
