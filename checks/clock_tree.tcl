set corner $::env(CORNER)
set margin 0.10   ;# ns an SRAM clock pin may lie from the mean of its registers
set balance_limit 0.10   ;# ns between the two trees' mean arrivals
set skew_limit 0.30   ;# ns of clk skew at the slow corner (release-2 had 0.266)
set capture_mean_limit 100.0   ;# um from an SRAM output pin to its capture register, on average
set capture_max_limit 200.0   ;# um, at most

proc fail {message} {
  puts "CLOCK-TREE FAIL: $message"
  exit 1
}

# DESIGN
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
if {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
set spef [file rootname $::env(ODB)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "Parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}
set block [ord::get_db_block]
sta::find_timing_cmd 1

# ARRIVALS
# The latest arrival of the rising edge, which every register and SRAM here uses.
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc clock_of {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock]} {
    return ""
  }
  return $clock
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "min %.3f max %.3f mean %.3f ns" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM REGISTER GROUPS
# The tree stage places each SRAM clock pin by the same groups, so both read them
# from one file.
source $::env(FLOW_DIR)/sram_groups.tcl

# TREES
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set iterm [$inst findITerm ${port}_CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $inst $port [get_pins [$inst getName]/${port}_CLK]]
    }
  }
}

# The tree stage's figures, from that stage's log of this check, stand beside
# those of a later database.
proc tree_stage_skew {clock} {
  if {![info exists ::env(TREE_LOG)]} {
    return ""
  }
  if {[catch {open $::env(TREE_LOG)} log]} {
    fail "no tree-stage log $::env(TREE_LOG)"
  }
  set text [read $log]
  close $log
  if {![regexp "Clock $clock at $::corner: \\d+ registers, \[^\n\]*skew (\\S+) ns" $text -> skew]} {
    fail "no $clock skew at $::corner in $::env(TREE_LOG)"
  }
  return $skew
}

set means {}
set skews {}
foreach clock {clk axi_aclk} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      lappend times [arrival $pin]
    }
  }
  if {![llength $times]} {
    fail "no registers on $clock"
  }
  set sram_times {}
  foreach entry $sram_pins {
    set pin [lindex $entry 2]
    if {[clock_of $pin] eq $clock} {
      lappend sram_times [arrival $pin]
    }
  }
  dict set means $clock [mean $times]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  dict set skews $clock $skew
  set line [format "Clock %s at %s: %d registers, %s, skew %.3f ns" $clock $corner [llength $times] \
    [spread $times] $skew]
  if {[llength $sram_times]} {
    append line [format "; %d SRAM clock pins, %s" [llength $sram_times] [spread $sram_times]]
  }
  set estimate [tree_stage_skew $clock]
  if {$estimate ne ""} {
    append line [format "; tree stage skew %.3f ns" $estimate]
  }
  puts $line
}
set balance [expr {[dict get $means clk] - [dict get $means axi_aclk]}]
puts [format "Tree balance at %s: clk mean minus axi_aclk mean %+.3f ns" $corner $balance]

# SRAM PINS AGAINST THEIR REGISTERS
set misses 0
set far_captures 0
foreach entry $sram_pins {
  lassign $entry inst port pin
  lassign [sram_registers $inst $port] kind registers
  if {![llength $registers]} {
    fail "no registers found for [get_full_name $pin]"
  }
  set times [lmap register $registers {arrival [get_pins [$register getName]/CLK]}]
  set sram [arrival $pin]
  set offset [expr {$sram - [mean $times]}]
  set line [format "SRAM %s: %.3f ns, %d %s registers %s, off by %+.3f ns" \
    [get_full_name $pin] $sram [llength $times] $kind [spread $times] $offset]
  if {abs($offset) > $margin} {
    incr misses
  }
  # Capture registers lie beside the output pins that feed them.
  if {$kind eq "capture"} {
    set distances [capture_distances [lindex [capture_group $inst $port] 0]]
    set distance_mean [mean $distances]
    set distance_max [tcl::mathfunc::max {*}$distances]
    append line [format ", %.0f um mean and %.0f um largest from their pins" $distance_mean $distance_max]
    if {$distance_mean > $capture_mean_limit || $distance_max > $capture_max_limit} {
      incr far_captures
    }
  }
  puts $line
}

set failures {}
if {$misses} {
  lappend failures "$misses SRAM clock pins more than $margin ns from their registers at $corner"
}
if {$far_captures} {
  lappend failures "$far_captures SRAM read ports with capture registers more than $capture_mean_limit um from their pins on average or $capture_max_limit um at most"
}
if {$corner eq "slow" && [dict get $skews clk] > $skew_limit} {
  lappend failures [format "clk skew %.3f ns at slow, over %.2f ns" [dict get $skews clk] $skew_limit]
}
if {abs($balance) > $balance_limit} {
  lappend failures [format "trees %.3f ns apart at %s, over %.2f ns" [expr {abs($balance)}] $corner $balance_limit]
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts [format "CLOCK-TREE PASS at %s: %d SRAM clock pins within %.2f ns of their registers, capture registers beside their pins, trees %.3f ns apart, clk skew %.3f ns%s" \
  $corner [llength $sram_pins] $margin [expr {abs($balance)}] [dict get $skews clk] \
  [expr {$corner eq "slow" ? [format " (at most %.2f)" $skew_limit] : ""}]]
