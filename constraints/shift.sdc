# CLOCKS
# Both clock ports carry the 25 MHz scan clock in phase during shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip level delivers the scan clock to the two ports up to 100 ps apart, as
# in mode func. Chain 0 crosses from axi_aclk to clk without a lockup latch, so
# its crossing holds only with that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.36 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_aclk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode sets every scan flop to its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers, so the reset pins reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

# RESET ASSERTION
# A reset is asserted at the flops through their reset pins, and the flops it
# clears change through their reset-to-Q arcs into the other domain, the ports
# and the SRAM pins. Those paths are timed like the paths launched by a clock.
# The command is OpenSTA's own. The hand-off constraints, written from these,
# carry it as OpenSTA's variable sta_preset_clear_arcs_enabled, and the
# integration notes say what another timer at the chip level enables.
sta::set_preset_clr_arcs_enabled 1

# A reset's assertion also reaches, through the flops it clears, the data pins of
# the registers that the same reset clears: every register of its clock but the
# two synchronizer flops, whose reset pins are tied. Each of those registers is
# in reset from before the next edge of its clock until the reset is released
# (the reset is held for at least four cycles), and the release changes no
# flop's output, so it takes nothing from these paths and they are false.
# check-reset-slack shows on the final database that the assertion reaches each
# of them before that edge. Paths into the other clock's registers, the ports,
# the SRAM pins and the synchronizer flops stay timed.
foreach clock {clk axi_aclk} {
  set cleared [get_cells -filter "ref_name !~ RM_IHPSG13* && full_name !~ u_*_reset.stage*" \
                 [all_registers -clock $clock -edge_triggered -cells]]
  set_false_path -through [all_registers -clock $clock -edge_triggered -async_pins] \
    -to [get_pins -of_objects $cleared -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != CLK"]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_aclk]

# PORTS
# The tester drives and strobes every port a quarter of the scan period from the edge.
set core_inputs [get_ports {scan_in[*] rst_n s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set core_outputs [get_ports {scan_out[*] s_axis_tready res_* irq}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set axi_inputs [get_ports -filter "direction == input" {s_axil_* axi_aresetn}]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi_clock -max 10.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 10.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
