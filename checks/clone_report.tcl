proc fail {message} {
  puts "CLONE-REPORT FAIL: $message"
  exit 1
}

# One OpenROAD session reads one database, so the report runs this script again
# for each of them and collects the lines that start with Figures.
if {![info exists ::env(CLONE_ODB)]} {
  set databases [list \
    reference $::env(REFERENCE_ODB) "" \
    placed $::env(PLACED_ODB) "" \
    routed $::env(FINAL_ODB) [file rootname $::env(FINAL_ODB)]_slow.spef]
  foreach {label odb spef} $databases {
    foreach file [concat $odb $spef] {
      if {![file exists $file]} {
        fail "no $label database or parasitics $file"
      }
    }
  }

  # MEASUREMENT
  set figures {}
  foreach {label odb spef} $databases {
    set ::env(CLONE_ODB) $odb
    set ::env(CLONE_SPEF) $spef
    set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
    set measured 0
    set expected -1
    foreach line [split $output \n] {
      if {[regexp {^CLONE-REPORT FAIL: (.*)} $line -> reason]} {
        fail "$label database $odb: $reason"
      }
      if {[regexp {^Figures (\S+) (\d+) (\d+) (\d+) (\S+)$} $line -> group registers highest lowest slack]} {
        dict set figures $group $label [list $registers $highest $lowest $slack]
        incr measured
      }
      regexp {^Groups (\d+)$} $line -> expected
    }
    if {$status || $measured != $expected} {
      fail "the session on the $label database $odb ended without all its figures: [lindex [split [string trim $output] \n] end]"
    }
    puts "Measured $measured groups in the $label database $odb"
  }

  # TABLE
  # The reference has one copy per group, so the ratio of registers gives the copies.
  puts [format "%-24s %-10s %9s %7s %10s %11s %12s" Group Database Registers Copies \
    "Most loads" "Least loads" "Slack (ns)"]
  set missing {}
  foreach group [lsort [dict keys $figures]] {
    set name $group
    foreach label {reference placed routed} {
      if {![dict exists $figures $group $label]} {
        puts [format "%-24s %-10s %9s" $name $label none]
        lappend missing "$group in the $label database"
        set name ""
        continue
      }
      lassign [dict get $figures $group $label] registers highest lowest slack
      set copies ""
      if {$label ne "reference" && [dict exists $figures $group reference]} {
        set copies [format %.1f [expr {double($registers) / [lindex [dict get $figures $group reference] 0]}]]
      }
      puts [format "%-24s %-10s %9d %7s %10d %11d %12.3f" $name $label $registers $copies $highest $lowest $slack]
      set name ""
    }
  }
  if {[llength $missing]} {
    fail "no counterpart for [join $missing {, }]"
  }
  puts "CLONE-REPORT PASS: [dict size $figures] clone groups in all three databases"
  exit
}

# DESIGN
source $::env(FLOW_DIR)/common.tcl
read_db $::env(CLONE_ODB)
if {$::env(CLONE_SPEF) ne ""} {
  set ::clock_tree_built 1
}
load_constraints
if {$::env(CLONE_SPEF) ne ""} {
  read_spef -corner slow $::env(CLONE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLONE GROUPS
# A register belongs to group G when its name or its output net's name contains
# clone_G_q. Synthesis names a flop after one of the wires on its output, and
# with one copy that can be another alias of the copy (compute1 for the FFT
# selects).
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm Q] eq "NULL"} continue
  set names [list [$inst getName]]
  if {[[$inst findITerm Q] getNet] ne "NULL"} {
    lappend names [[[$inst findITerm Q] getNet] getName]
  }
  foreach name $names {
    if {[regexp {clone_([a-z0-9_]+?)_q(\\?\[|\$|$)} $name -> group]} {
      dict lappend groups $group $inst
      break
    }
  }
}
if {![dict size $groups]} {
  fail "no registers named clone_*_q in $::env(CLONE_ODB)"
}

# Loads are counted as the register fanout check counts them.
source [file join [file dirname [info script]] loads.tcl]

# FIGURES
# Setup slack at the slow corner of every path that starts at the group.
dict for {group insts} $groups {
  set loads {}
  set cells {}
  foreach inst $insts {
    set net [[$inst findITerm Q] getNet]
    lappend loads [expr {$net eq "NULL" ? 0 : [lindex [loads_of $net] 0]}]
    lappend cells [sta::find_instance [$inst getName]]
  }
  set ends [find_timing_paths -from $cells -path_delay max -scenes slow -group_path_count 1]
  if {![llength $ends]} {
    fail "no timed path from the registers of $group"
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
  puts [format "Figures %s %d %d %d %.3f" $group [llength $insts] \
    [tcl::mathfunc::max {*}$loads] [tcl::mathfunc::min {*}$loads] $slack]
}
puts "Groups [dict size $groups]"
