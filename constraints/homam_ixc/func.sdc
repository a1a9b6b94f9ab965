# Top, functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock, asynchronous to clk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Design rules
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# Ports
set lane_inputs [get_ports lane_* -filter "direction == input"]
set lane_outputs [get_ports lane_* -filter "direction == output"]
set axi_inputs [get_ports {axi0_* axi1_*} -filter "direction == input"]
set axi_outputs [get_ports {axi0_* axi1_*} -filter "direction == output"]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set resets [get_ports {rst_n hresetn}]

# Drivers and loads, from the specification
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {clk hclk}] $lane_inputs $axi_inputs $ahb_inputs $scan_inputs $resets]
set_load 4 [concat $lane_outputs $axi_outputs $scan_outputs]
set_load 8 $ahb_outputs

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# Request and response lanes: the query fabric is adjacent
set_input_delay {*}$core -max 450 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 450 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# AXI read ports: the HBM controller sits in the notch
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite port
set_input_delay {*}$ahb -max 2000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 2000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Scan ports, idle in this mode but timed like the lanes
set_input_delay {*}$core -max 450 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 450 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Resets
# rst_n and hresetn are asynchronous at their pins and enter through the reset
# synchronizer of their domain. Each keeps a bound of one period of that domain
# from the pin, and no hold check, since its timing to the clock is free.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ahb 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between hclk and clk
# The AHB port hands each transfer to the core by a four-phase request and
# acknowledge, each passing a 2-flop synchronizer, while the transfer's address,
# data and read data are held stable. These paths are bounded by one core period,
# so that the held data settles before the synchronized request can sample it,
# and have no hold check, since the handshake orders them.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
