yosys -import

# LIBRARIES
# The SRAMs come in as black boxes from their Liberty views.
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# ELABORATION
# Top-level parameters can be set from SYNTH_PARAMETERS (ONE_COPY=1 for the clone report).
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $parameter
  }
}

# For the unit count the units stay apart and all below them is flattened.
if {[info exists ::env(UNITS)]} {
  read_slang --top $::env(DESIGN) --keep-hierarchy {*}$parameters {*}$::env(RTL_FILES)
  foreach unit $::env(UNITS) {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
  }
} else {
  read_slang --top $::env(DESIGN) {*}$parameters {*}$::env(RTL_FILES)
}
hierarchy -check -top $::env(DESIGN)

# Registers named clone_* are copies for fanout and must survive merging.
setattr -set keep 1 w:*clone_* %ci1 t:$*dff* %i

# COARSE
synth -top $::env(DESIGN) -flatten -run :fine
synth -top $::env(DESIGN) -run fine:check
opt -purge

# Flops are named after the register they hold, so that reports and proofs can find them.
splitnets
yosys rename -wire t:\$_*DFF*

# MAPPING
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
set liberty [lindex $::env(SLOW_LIBS) 0]
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_DIR)/synth.abc -liberty $liberty {*}$dont_use -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# REPORTS
tee -o $::env(REPORTS)/synth_check.txt check -mapped
if {[info exists ::env(UNITS)]} {
  tee -o $::env(REPORTS)/units.txt stat -liberty $liberty
  exit
}
tee -o $::env(REPORTS)/synth_stat.txt stat -liberty $liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
