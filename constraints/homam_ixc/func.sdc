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
# synchronizer of their domain. hresetn also clears the AHB port's address_taken
# register directly. Each keeps a bound of one period of that domain from the
# pin, and no hold check, since its timing to the clock is free.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ahb 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between hclk and clk
# The AHB port hands each transfer to the core by a four-phase request and
# acknowledge, each through a 2-flop synchronizer, while the address, data and
# read data are held stable. Only these paths cross. Each is bounded by one
# core period, so that a held word settles before the synchronized request or
# acknowledge can sample it, and has no hold check, since the handshake orders
# them. The scan chain through the AHB registers enters them from a held
# acknowledge register and leaves them from a held request register, so its
# two scan paths between the clocks fall under the same bounds.
set request_sync [get_pins {u_ahb_if.u_request_sync.meta*/D}]
set ack_sync [get_pins {u_ahb_if.u_ack_sync.meta*/D}]
set held_request [get_cells {u_ahb_if.request_addr* u_ahb_if.request_write* u_ahb_if.request_wdata*}]
set held_ack [get_cells {u_ahb_if.ack_err* u_ahb_if.ack_rdata*}]

# Request into the core's synchronizer
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Acknowledge into the AHB side's synchronizer
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Address, direction and write data, held while the request is high
set_max_delay -ignore_clock_latency 1111 -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Error flag and read data, held while the acknowledge is high
set_max_delay -ignore_clock_latency 1111 -from $held_ack -to [get_clocks hclk]
set_false_path -hold -from $held_ack -to [get_clocks hclk]

# Lockup latches
# Where a chain changes clock it passes a lockup latch (scan_lockup_*) that
# carries scan data alone. Its path into the other domain is a crossing in
# this mode, bounded by one core period like the others, with no hold check.
# The latches appear when the chains are stitched, after placement.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay -ignore_clock_latency 1111 -from $lockups
    set_false_path -hold -from $lockups
}
