# CLOCKS
create_clock -name clk -period 8.696 [get_ports clk]

# The clock controller divides axi_aclk from clk, so it rises with every other clk
# rising edge. It is declared from the same time origin and timed with clk.
create_clock -name axi_aclk -period 17.392 -waveform {0 8.696} [get_ports axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip level may deliver the two clock ports up to 100 ps apart, either way
# round. Paths between the clocks take that skew on top of the uncertainty,
# since the block's Liberty model cannot show them to the chip level.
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
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode off, so the bypass muxes pass the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_aclk]

# WEST SAMPLE STREAM
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$core_clock -max 3.5 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# EAST RESULTS
set_output_delay {*}$core_clock -max 3.5 [get_ports res_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports res_*]

# SOUTH AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi_clock -max 8.7 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.7 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# INTERRUPT
set_output_delay {*}$core_clock -max 3.9 [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# RESETS
# Each reset pin feeds only the first stage of its evm_reset_sync here. Half a
# period bounds that path and leaves the clock controller room to route it.
set_input_delay {*}$core_clock -max 4.348 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 8.696 [get_ports axi_aresetn]
set_input_delay {*}$axi_clock -min 0.0 [get_ports axi_aresetn]

# SCAN
# The scan ports carry no functional data. The flow frees scan_en and test_mode
# and times shift paths at the core clock. The scan data ports get half a period,
# and the two enables, which fan out to every flop, get a quarter.
set scan_data [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 4.348 $scan_data
set_input_delay {*}$core_clock -min 0.0 $scan_data
set_output_delay {*}$core_clock -max 4.348 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
set scan_enables [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 2.174 $scan_enables
set_input_delay {*}$core_clock -min 0.0 $scan_enables
