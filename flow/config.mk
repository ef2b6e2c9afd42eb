# COMMON
export DESIGN = geneva_evm
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SINGLE_PORT = RM_IHPSG13_1P_512x64_c2_bm_bist
export TWO_PORT = RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(SRAM_DIR)/lef/$(SINGLE_PORT).lef $(SRAM_DIR)/lef/$(TWO_PORT).lef
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SINGLE_PORT)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(TWO_PORT)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SINGLE_PORT)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(TWO_PORT)_fast_1p32V_m55C.lib
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export SLOW_WIRE_CAP = 1.12
export FAST_WIRE_CAP = 0.88
export FUNC_SDC = constraints/func.sdc
# Clock trunks are routed on Metal4 and Metal5 and estimated with those layers'
# mean RC. On release-1 that estimate came within 0.03 ns (clk) and 0.06 ns
# (axi_aclk) of the extracted arrivals, where the platform's clock RC (2.5 ohm/um)
# made the clk tree 0.5 ns too late and left the trees 0.43 ns apart.
export CLOCK_WIRE_LAYERS = Metal4 Metal5
export THREADS = 8

# The clock-gate cells are instantiated in RTL only, and the double-drive reset flop has no scan twin.
export DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
# Repair placed sg13g2_buf_1 on wires that routing made long (0.28 pF and 1.7 ns
# of slew on the sums write data, 0.91 ns at an SRAM data pin), so it adds none.
export REPAIR_DONT_USE = sg13g2_buf_1

# SYNTHESIS
export CLOCK_PERIOD_PS = 8696

# FLOORPLAN
# The core holds the cells after scan replacement (1,034,611 um2 at RTL freeze)
# and the seven SRAMs (889,209 um2) at 56%, which is 3.435 mm2. At 1.5:1 that is
# 2,272.32 x 1,512.00 um on the site grid (4,734 sites, 400 rows). The bank rows
# take 1,589 um of the width, and the two-port stack with its 80 and 100 um
# channels takes 591 um of the 1,129 um band between them.
export CORE_WIDTH = 2272.32
export CORE_HEIGHT = 1512.00
export CORE_MARGIN = 10.08
export BANK_GAP = 20.16
export STACK_ORDER = u_coefficients. u_sums_lo. u_sums_hi.
export STACK_ORIENTATION = R0 R0 MX
export STACK_CHANNELS = 80.22 100.38
export MACRO_HALO = 10.08
export PIN_BAND = 25.2
# Pin groups, each listed in edge order (south to north, west to east), with the
# edge and the centre of the group on it. In release-1.0's global placement the
# FFT's first four register stages after the sample pins lay between y = 600 and
# 690 um (median 640), and the two stages ahead of the result registers between
# 960 and 1,140 um (median 1,100). The register file lies north of bank 2, so the
# AXI4-Lite group ends 20 um west of that bank, and the scan group sits 20 um
# west of it.
export WEST_PINS = s_axis_tdata s_axis_tuser s_axis_tvalid s_axis_tready
export WEST_PIN_PLACE = west 640
export EAST_PINS = res_read res_valid res_symbol res_bin res_data
export EAST_PIN_PLACE = east 1100
export SOUTH_PINS = s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb \
  s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr \
  s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready \
  irq axi_aresetn axi_aclk clk rst_n
export SOUTH_PIN_PLACE = south 645
export SPACED_PINS = axi_aclk clk
export SCAN_PINS = scan_en test_mode scan_in scan_out
export SCAN_PIN_PLACE = south 593

# POWER GRID
export RAIL_WIDTH = 0.44
export STRAP_WIDTH = 1.2
export STRAP_SPACING = 2.58
export STRAP_PITCH = 52.92
export STRAP_OFFSET = 23.97
export TOP_STRAP_WIDTH = 4.0
export TOP_STRAP_SPACING = 4.0
export TOP_STRAP_PITCH = 75.6
export TOP_STRAP_OFFSET = 20.0
export SRAM_STRAP_WIDTH = 2.0
export SRAM_STRAP_SPACING = 2.0
export SRAM_STRAP_PITCH = 15.0
export SRAM_STRAP_OFFSET = 3.0

# PLACEMENT
export PLACE_DENSITY = 0.65
# Capture strips: four rows, the depth of a stack channel's pin band inside the
# halo, and 10 um beyond the outermost output pins on either side.
export CAPTURE_ROWS = 4
export CAPTURE_DENSITY = 0.5
export CAPTURE_MARGIN = 10
export TIMING_DRIVEN = 1
export SCAN_CHAINS = 8
export SCAN_CLOCKS = axi_aclk clk


# REPAIR
# Routed wires came out longer than the estimates, which left SRAM output pins
# over their 64 fF limit, so design rules are repaired with a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_MARGIN = 0.0
export MAX_UTILIZATION = 75
export REPAIR_TNS = 100

# CLOCK TREE
# Leaves of at most 8 sinks (the kit's fanout limit) and a buffer every 200 um.
# Distances of 100 to 300 um gave the same skew, and 200 um 0.35 ns less insertion than 100.
export CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_LEAF_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 200
export CTS_BALANCE_TOLERANCE = 0.04
export CTS_TRIM_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
# Half the clock-tree check's margin for an SRAM clock pin against its registers
export CTS_SRAM_TOLERANCE = 0.05
# An SRAM clock buffer drives the wire from its feeder's driver to the pin, so it
# is the root buffer. Feeders are ranked with this delay in ns a mm of that wire,
# as estimated at the tree stage for 350 to 500 um.
export CTS_SRAM_BUFFER = sg13g2_buf_16
export CTS_SRAM_WIRE_DELAY = 0.2
# A tree net's route from its driver to a sink may run this far (um) round the
# macros: a step round a macro's corner, not a trip round the two-port stack.
export CTS_DETOUR = 100
# A sink moved off such a net may come this far (ns) from its level's arrival,
# and the best of this many nets is taken.
export CTS_BRANCH_TOLERANCE = 0.05
export CTS_BRANCH_TRIALS = 8
# Copies of a driver are tried with every wire estimated again, about 25 s a
# trial, so fewer.
export CTS_COPY_TRIALS = 3
# clk's leaves are delayed to within this skew (ns) at slow, by a copy of the leaf
# and then delay buffers (a sg13g2_buf_2 added 0.146 ns on dev-6's tree stage);
# a leaf within the tolerance of its aim is left alone.
export CTS_LEAF_SKEW = 0.20
export CTS_LEAF_TOLERANCE = 0.02
export CTS_LEAF_DELAY_BUFFER = sg13g2_buf_2
export CTS_SETUP_MARGIN = 0.05
# The SRAM inputs need up to 1.05 ns of hold, so hold repair may add many delay cells.
export HOLD_MARGIN = 0.05
export HOLD_BUFFER_PERCENT = 30

# ROUTING
# Spare tracks by layer for the detailed router: most on Metal2, where the cells'
# pins are reached, then Metal3, and little on Metal4 and Metal5.
export ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_SETUP_MARGIN = 0.0
# Setup at global route reads worse than after extraction, but a run that misses
# by more than this does not close in detailed routing.
export ROUTE_MIN_SLACK = -0.3
export ROUTE_THREADS = 12
export ROUTE_ITERATIONS = 64
export ANTENNA_MARGIN = 20
# An SRAM pin, or a cell input that an SRAM drives, keeps a diode on its net
# within this distance (um) of it: the farthest placed on the tree stage's
# database lay 20 um from its place beyond the halo.
export MACRO_DIODE_REACH = 30
export ANTENNA_ROUNDS = 3

# ECO
# Release-1's final func hold read within 1 ps of sign-off's, so the ECOs keep the tree's margin.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
# SRAM clock pins more than this early against their registers at every corner
# get up to ECO_SRAM_DELAYS buffers in their own clock chain. Read ports may stay
# up to ECO_SRAM_EARLY early, within the clock-tree check's 0.10 ns.
# clk's leaves are delayed once more on extracted wires, to within this skew (ns).
export ECO_LEAF_SKEW = 0.20
export ECO_SRAM_TOLERANCE = 0.05
export ECO_SRAM_EARLY = 0.07
export ECO_SRAM_DELAYS = 6
export ECO_SRAM_DELAY_BUFFER = sg13g2_buf_2
# After the func ECO's reroute, an SRAM clock pin more than this (ns) from its
# registers at either corner on extracted wires gets a delay buffer at the pin,
# or loses one, in up to ECO_SRAM_ROUNDS rounds of edit, reroute and extraction.
# The clock-tree check's 0.10 ns leaves 0.02 ns for the shift ECO's reroute.
export ECO_SRAM_LIMIT = 0.08
export ECO_SRAM_ROUNDS = 4
export SHIFT_SDC = constraints/shift.sdc

# FINISH
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
export GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_DIR)/gds/$(SINGLE_PORT).gds $(SRAM_DIR)/gds/$(TWO_PORT).gds
