set corner $::env(CORNER)
set work $::env(WORK)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]

proc miss {message} {
  puts "VIEWS MISS $::corner: $message"
}

# PORT ARCS
# The same measure serves the block and the model. Each data input is launched
# at time 0 against one clock at a time. Its setup is its latest arrival at a
# register less that register's clock delay, plus the setup time, and its hold is
# the clock delay less the earliest arrival, plus the hold time. Clock to output
# is the arrival at the port from each clock's rising edge at time 0. This is how
# write_timing_model forms its arcs, so the two sides agree where the model is true.
proc port_arcs {} {
  set arcs {}
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
        set key [list output [get_full_name $port] $clock $rf]
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arcs $key] || $arrival > [dict get $arcs $key]} {
          dict set arcs $key $arrival
        }
      }
      $paths finish
    }
  }

  set inputs [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    set name [sta::get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach {side kind} {max setup min hold} {
          set worst ""
          foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_check] || [sta::get_name [$end target_clk]] ne $name} continue
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            dict set arcs [list $kind [get_full_name $port] $name $rf] $worst
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }
  return $arcs
}

# BLOCK
# The final database at this corner, as views.tcl times it for the model: the
# corner's parasitics, func constraints without driving cells and no source latency.
if {$::env(SIDE) eq "block"} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(ODB)
  set ::clock_tree_built 1
  set source [open $::env(FUNC_SDC)]
  set constraints [open $work/block_$corner.sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_(driving_cell|input_delay|output_delay)} $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
  read_sdc $work/block_$corner.sdc
  read_spef $::env(SPEF)
  set_clock_latency -source 0 [all_clocks]

  set figures [open $work/block_$corner.txt w]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $figures "size [$die dx] [$die dy]"
  foreach bterm [$block getBTerms] {
    puts $figures "pin [$bterm getName] [$bterm getIoType]"
  }
  # The model is judged without derates, which write_timing_model leaves to the
  # chip level. The derated arcs are kept to show what that leaves out.
  set derated [port_arcs]
  unset_timing_derate
  dict for {key value} [port_arcs] {
    puts $figures "arc $key $value [dict get $derated $key]"
  }
  close $figures
  puts "Block arcs written: $work/block_$corner.txt"
  exit
}

# KIT AND VIEWS
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS) $::env(VIEWS)/$::env(DESIGN).lef] {
  read_lef $lef
}
foreach lib [concat $libs $::env(VIEWS)/$::env(DESIGN)_$corner.lib] {
  read_liberty $lib
}
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  miss "the LEF has no macro $::env(DESIGN)"
  exit
}
set cell [get_lib_cells -quiet $::env(DESIGN)_$corner/$::env(DESIGN)]
if {$cell eq ""} {
  miss "the Liberty model has no cell $::env(DESIGN)"
  exit
}

# BLOCK FIGURES
set source [open $work/block_$corner.txt]
set block_pins {}
set block_arcs {}
foreach line [split [read $source] \n] {
  switch -- [lindex $line 0] {
    size { lassign [lrange $line 1 2] width height }
    pin { dict set block_pins [lindex $line 1] [lindex $line 2] }
    arc { dict set block_arcs [lrange $line 1 4] [lrange $line 5 6] }
  }
}
close $source

# ABSTRACT
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  miss "LEF size [$master getWidth] x [$master getHeight] differs from the die's $width x $height"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [$mterm getIoType]
}
foreach {name direction} $block_pins {
  if {![dict exists $lef_pins $name]} {
    miss "pin $name is missing from the LEF"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    miss "LEF pin $name is [dict get $lef_pins $name], the block's is $direction"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $block_pins $name]} {
    miss "LEF pin $name is not a pin of the block"
  }
}
puts "LEF: [$master getWidth] x [$master getHeight] dbu, [dict size $lef_pins] pins, against [dict size $block_pins] of the block"

# MODEL IN A TOP
# The model is instantiated in a top with the same ports and timed there, as the
# chip level will time it.
set directions {}
set indices {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  dict lappend indices $name $index
}
set netlist [open $work/top_$corner.v w]
puts $netlist "module views_top ([join [dict keys $directions] {, }]);"
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[lindex [dict get $indices $name] 0] ne ""} {
    set bits [lsort -integer [dict get $indices $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $netlist "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $netlist "  $::env(DESIGN) u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/top_$corner.v
link_design views_top

set source [open $::env(FUNC_SDC)]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(create_clock|set_load)\s} $line]} {
    eval $line
  }
}
close $source
# The clocks are propagated, as at the chip level after its tree. With ideal
# clocks OpenSTA took the model's clock-tree insertion off its clock-to-output
# arcs, which read 2.2 ns early on the AXI outputs.
set_propagated_clock [all_clocks]
set model_arcs [port_arcs]

# COMPARISON
# The model is judged against the block's own timing without derates, which
# write_timing_model leaves to the chip level. The derated figures are shown
# for the integration notes.
set tolerance $::env(TOLERANCE)
set worst {}
set counts {}
dict for {key values} $block_arcs {
  lassign $key kind port clock rf
  lassign $values value derated
  if {![dict exists $model_arcs $key]} {
    miss "the model has no $kind arc of $port ($rf) against $clock"
    continue
  }
  set model [dict get $model_arcs $key]
  set error [expr {$model - $value}]
  set derate_error [expr {$model - $derated}]
  foreach {name figure} [list $kind $error ${kind}_derated $derate_error] {
    if {![dict exists $worst $name] || abs($figure) > abs([lindex [dict get $worst $name] 0])} {
      dict set worst $name [list $figure $port $rf $model]
    }
  }
  dict incr counts $kind
}
dict for {key value} $model_arcs {
  if {![dict exists $block_arcs $key]} {
    miss "the model's [lindex $key 0] arc of [lindex $key 1] against [lindex $key 2] has no path in the block"
  }
}
if {![dict exists $counts setup] || ![dict exists $counts output]} {
  miss "no input or output arcs found"
}
foreach kind {setup hold output} {
  if {![dict exists $worst $kind]} continue
  lassign [dict get $worst $kind] error port rf model
  lassign [dict get $worst ${kind}_derated] derate_error derate_port derate_rf
  puts [format "Arcs %-6s %s: %3d, model minus block worst %+.4f ns (%s %s, model %.4f); against derated block %+.4f ns (%s %s)" \
          $kind $corner [dict get $counts $kind] $error $port $rf $model $derate_error $derate_port $derate_rf]
  if {abs($error) > $tolerance} {
    miss [format "%s model's %s arcs differ from the block's by up to %.3f ns (%s %s), over %.3f ns" \
            $corner $kind $error $port $rf $tolerance]
  }
}
puts "Compared $corner: [expr {[dict size $block_arcs]}] block figures, [dict size $model_arcs] model arcs"
