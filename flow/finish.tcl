source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/droute.tcl
read_db $::env(IN)
set open [unrouted_nets]
if {[llength $open]} {
  fail "[llength $open] signal nets without wires, first [[lindex $open 0] getName]"
}
set ::clock_tree_built 1
load_constraints

# FILL
# Plain fill cells only. Decap cells placed after routing break Metal1 spacing
# (M1.b) against the signal wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
set stem [file rootname $::env(OUT)]
write_db $::env(OUT)
write_def $stem.def
write_verilog $stem.v

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_corner_parasitics $stem
report_stage final

# GDS
# The kit's layer map puts DEF pins on both the drawing and the pin datatype, and
# the stream script checks that every pin shape reached the pin datatype.
exec klayout -zz -r $::env(FLOW_DIR)/stream.py -rd def_file=$stem.def -rd out_file=$stem.gds \
  -rd lef_files=[join [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)]] \
  -rd gds_files=[join $::env(GDS_FILES)] -rd layer_map=$::env(LAYER_MAP) -rd top_name=$::env(DESIGN) \
  >@ stdout 2>@ stderr
