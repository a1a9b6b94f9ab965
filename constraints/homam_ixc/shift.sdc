# Top, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives clk and hclk from one 100 MHz source in this mode, so both
# have the same waveform and chains may pass from one domain to the other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Mode
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set core_inputs [get_ports {lane_* axi0_* axi1_* scan_in[*] rst_n} -filter "direction == input"]
set core_outputs [get_ports {lane_* axi0_* axi1_* scan_out[*]} -filter "direction == output"]
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]

# Drivers and loads, from the specification
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {clk hclk}] $core_inputs $ahb_inputs]
set_load 4 $core_outputs
set_load 8 $ahb_outputs

# Port budgets, from the mean clock arrival at the registers
# The tester shifts every port at the same rate, so each side keeps 40% of the period.
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ahb -max 4000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 4000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Resets
# rst_n and hresetn are asynchronous at their pins in this mode too, and enter
# through the reset synchronizer of their domain. Each keeps a bound of one
# shift period from the pin, and no hold check, since its timing to the clock
# is free.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between hclk and clk
# Scan enable selects every flop's scan input in this mode, so the AHB port's
# functional crossings capture nothing while the chains shift. Their D paths
# keep the hold exceptions of functional mode, where the handshake orders
# them. The scan paths between the clocks pass lockup latches and stay timed.
set request_sync [get_pins {u_ahb_if.u_request_sync.meta*/D}]
set ack_sync [get_pins {u_ahb_if.u_ack_sync.meta*/D}]
set held_request [get_cells {u_ahb_if.request_addr* u_ahb_if.request_write* u_ahb_if.request_wdata*}]
set held_ack [get_cells {u_ahb_if.ack_err* u_ahb_if.ack_rdata*}]
set clk_data_pins [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set hclk_data_pins [get_pins -of_objects [all_registers -clock hclk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from $held_request -to $clk_data_pins
set_false_path -hold -from $held_ack -to $hclk_data_pins
