# LIBRARIES
# One corner a session. With both loaded, the fast model took the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(CORNER)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_db $::env(IN)
set stem [file rootname $::env(IN)]
set views $::env(VIEWS)/$::env(DESIGN)
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Each mode is handed over as sign-off timed it, driving cells included, with the
# port budgets resolved to their reference registers at the slow corner.
if {[info exists ::env(MODE)]} {
  read_sdc constraints/$::env(MODE).sdc
  read_spef ${stem}_$corner.spef
  write_sdc -no_timestamp ${views}_$::env(MODE).sdc
  exit
}

# MODEL CONSTRAINTS
# The ports' driving cells are left out, because the model would add their delay
# to every arc. The chip level drives the ports with its own cells.
set source [open $::env(FUNC_SDC)]
set constraints [open $::env(BUILD)/views_func_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(BUILD)/views_func_$corner.sdc
read_spef ${stem}_$corner.spef

# TIMING MODEL
# The model starts at the clock ports, so source latency is left to the chip level.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner ${views}_$corner.lib

# PARASITICS
# The corner's SPEF carries the wire capacitance scaled as sign-off reads it.
file copy -force ${stem}_$corner.spef ${views}_$corner.spef

# ABSTRACT, NETLIST AND LAYOUT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views.lef
  write_verilog $views.v
  file copy -force $stem.gds $views.gds
}
