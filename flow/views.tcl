# LIBRARIES
# One corner a session. With both loaded, the fast model took the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(CORNER)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_db $::env(IN)

# CONSTRAINTS
# The ports' driving cells are left out, because the model would add their delay
# to every arc. The chip level drives the ports with its own cells.
set source [open $::env(FUNC_SDC)]
set constraints [open $::env(VIEWS)/constraints_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/constraints_$corner.sdc
read_spef [file rootname $::env(IN)]_$corner.spef

# TIMING MODEL
# The model starts at the clock ports, so source latency is left to the chip level.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS)/$::env(DESIGN)_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
  write_verilog $::env(VIEWS)/$::env(DESIGN).v
  write_sdc -no_timestamp $::env(VIEWS)/$::env(DESIGN).sdc
  file copy -force [file rootname $::env(IN)].spef $::env(VIEWS)/$::env(DESIGN).spef
  file copy -force [file rootname $::env(IN)].gds $::env(VIEWS)/$::env(DESIGN).gds
}
