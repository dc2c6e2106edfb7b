source /opt/signoff/sdc.tcl

# clocks, both driven by the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# skew between the clock pins
# the chip may deliver ctl_clk up to 20 ps before or after clk at the pins in shift too, so every
# path between the two clocks carries 20 ps of uncertainty on top of the clocks' own
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 50 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 30 -from [get_clocks ctl_clk] -to [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# derate the SRAM macro's own delays twice as much, because its only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# hold scan_mode at 1, which opens every clock gate and holds both synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its tree to the scan enable pins is timed from the input delays below

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# core ports, 30% of the shift period
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {desc_valid desc_data[*] desc_last l2_awready l2_wready l2_bvalid l2_bresp[*] scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {desc_ready l2_awvalid l2_awaddr[*] l2_wvalid l2_wdata[*] l2_bready scan_out[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# control ports, 30% of the shift period
set control_outside [at_mean_arrival ctl_clk]
set control_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set control_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$control_outside -max 3000 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 3000 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# resets
# time each reset pin from its domain's clock edge so that its path has a launch, with the maximum
# delay below as its bound instead of the cycle
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ctl_clk 0 [get_ports ctl_rst_n]
# bound rst_n to one clk period, because it is asynchronous at the pin and feeds only the first
# stage of its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, because its synchronizer resolves a change in any cycle
set_false_path -hold -from [get_ports rst_n]
# bound ctl_rst_n to one ctl_clk period, because it is asynchronous at the pin and feeds only the
# first stage of its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports ctl_rst_n]
# no hold check on ctl_rst_n, because its synchronizer resolves a change in any cycle
set_false_path -hold -from [get_ports ctl_rst_n]
