include = "signoff/geneva_evm.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_aclk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.348]

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 8.696]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.348]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.348]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.174]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.174]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
# The two clocks are related and timed together. The reset pins come from the
# chip's reset controller without a fixed phase, so each goes through a
# synchronizer of two plain flops in its own domain.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "reset pins, asserted and released on any edge; each is synchronized in its own domain by evm_reset_sync"

# UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every access is 32 bits wide, so address bits 1:0 are ignored (interface, register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[7]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable or write-one-to-clear field lies in bit 7 or in bits 31:10 of any register, so those data bits and the strobes of bytes 2 and 3 are never used (interface, register map)"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL has the scan ports with the outputs tied low"

# A copy of a build can be judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/9_final.odb"
gds = "$flow/9_final.gds"

# The workload run's frame, from the first accepted sample to the last result.
[power]
workload = "test=workload"
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"

# OWN CHECKS
[[fault]]
patch = "tests/faults/response_valid_no_reset.patch"
build = "make synth"
needs = ["build/flow/1_synth.v"]
command = "make check-reset-x"
says = "RESET-X FAIL: unknown control output"

[[fault]]
patch = "tests/faults/frame_sum_read_torn.patch"
fails = "bench:run/test=short"

[[fault]]
name = "scan_flop_held_in_reset"
build = "openroad -no_init -no_splash -exit tests/faults/scan_flop_held_in_reset.tcl"
needs = ["build/flow/9_final.odb", "build/flow/views/geneva_evm_scan_chains.txt"]
command = "make check-scan-shift"
says = "loses the pattern at scan_out"

[[fault]]
name = "scan_description_cells_swapped"
build = "python3 tests/faults/scan_description_cells_swapped.py"
needs = ["build/flow/9_final.odb", "build/flow/views/geneva_evm_scan_chains.txt"]
command = "make check-scan-shift"
says = "cell values differ from the description"

[[fault]]
name = "scan_description_clock_swapped"
build = "python3 tests/faults/scan_description_clock_swapped.py"
needs = ["build/flow/9_final.odb", "build/flow/views/geneva_evm_scan_chains.txt"]
command = "make check-scan-shift"
says = "values differ from the description's clocks"

[[fault]]
name = "pin_out_of_group"
build = "openroad -no_init -no_splash -exit tests/faults/pin_out_of_group.tcl"
needs = ["build/flow/5_global_place.odb"]
command = "make check-floorplan"
says = "MISS: port s_axil_wdata[31] of group SOUTH is"

[[fault]]
name = "capture_register_moved_away"
build = "openroad -no_init -no_splash -exit tests/faults/capture_register_moved_away.tcl"
needs = ["build/flow/5_global_place.odb"]
command = "make check-floorplan"
says = "MISS: capture registers of"

[[fault]]
name = "clock_leaf_late"
build = "openroad -no_init -no_splash -exit tests/faults/clock_leaf_late.tcl"
needs = ["build/flow/7_cts.odb"]
command = "make check-clock-tree"
says = "at slow, over 0.30 ns"

[[fault]]
name = "sram_clock_on_root"
build = "openroad -no_init -no_splash -exit tests/faults/sram_clock_on_root.tcl"
needs = ["build/flow/7_cts.odb"]
command = "make check-clock-tree"
says = "SRAM clock pins more than 0.10 ns from their registers"

[[fault]]
name = "clock_trees_apart"
build = "openroad -no_init -no_splash -exit tests/faults/clock_trees_apart.tcl"
needs = ["build/flow/7_cts.odb"]
command = "make check-clock-tree"
says = "CLOCK-TREE FAIL: trees"

[[fault]]
name = "register_fanout_over_limit"
build = "openroad -no_init -no_splash -exit tests/faults/register_fanout_over_limit.tcl"
needs = ["build/flow/9_final.odb"]
command = "make check-fanout"
says = "registers drive more than 24 loads"

[[fault]]
name = "clone_group_missing_from_reference"
build = "openroad -no_init -no_splash -exit tests/faults/clone_group_missing_from_reference.tcl"
needs = ["build/one_copy/6_place.odb", "build/flow/6_place.odb", "build/flow/9_final.odb", "build/flow/9_final_slow.spef"]
command = "make clone-report CLONE_REFERENCE=build/one_copy/6_place.odb"
says = "CLONE-REPORT FAIL: no counterpart for coefficient in the reference database"

[[fault]]
name = "fast_model_slow_libraries"
build = "bash tests/faults/fast_model_slow_libraries.sh"
needs = ["build/flow/9_final.odb", "build/flow/9_final_slow.spef", "build/flow/9_final_fast.spef", "build/flow/views/geneva_evm.gds", "build/flow/views/geneva_evm.v", "build/flow/views/geneva_evm_slow.spef", "build/flow/views/geneva_evm_fast.spef"]
command = "make check-views"
says = "fast model's setup arcs differ from the block's"

[[fault]]
patch = "tests/faults/reset_arcs_disabled.patch"
needs = ["build/flow/9_final.odb", "build/flow/9_final_slow.spef", "build/flow/9_final_fast.spef"]
command = "make check-reset-slack"
says = "preset and clear arcs are not followed"

# GOALS
# The chip grid takes 1% of the 3% rail budget, so the block keeps to 2%.
[[goal]]
figure = "ir_drop_pct"
max = 2
