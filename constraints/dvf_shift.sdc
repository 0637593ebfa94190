set_units -time ps -capacitance fF

# CLOCKS
# The tester drives both clock ports at 250 MHz while the chains shift.
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name axil_clk -period 4000 [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The 60 ps that sign-off allows at the register clock pins at typical holds
# at every pin of the tree and at every corner, so the chip top receives it.
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have only a typical view, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input, scan_en opens every clock
# gate through its test enable, and scan_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICALS
# A neighbouring correlator block drives every input through a mid-size buffer,
# and every output sees a few gate inputs over a short abutted wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN AND CLK PORTS
# The tester takes 40 percent of the shift period outside the block.
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {
  scan_en scan_mode scan_in[*]
  s_axis_trk_tvalid s_axis_trk_tdata[*] s_axis_trk_tlast
}]
set clk_outputs [get_ports {scan_out[*] s_axis_trk_tready trig_valid trig_data[*]}]
set_input_delay {*}$outside -max 1600 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 1600 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# AXI4-LITE
set outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
}]
set axil_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_input_delay {*}$outside -max 1600 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max 1600 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# RESETS
# The resets stay asynchronous in test and reach the registers through the scan
# bypass, so they are bounded by one shift period and carry no hold check.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
