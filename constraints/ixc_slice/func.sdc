# Slice, functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Core clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# Inputs registered at the top beside the slice
set near_inputs [get_ports {probe_valid probe_data[*] fill_valid fill_id[*] fill_err rst_n}]
# Inputs from one top register shared by four or eight slices
set bus_inputs [get_ports {fill_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
# Ready inputs from the registered ready of the top's skids in the hub or strip
set ready_inputs [get_ports {resp_ready miss_ready}]
set scan_inputs [get_ports {scan_in[*]}]
# Outputs captured in the hub, the strip or the read merge
set far_outputs [get_ports {resp_valid resp_data[*] miss_valid miss_line[*] miss_id[*]
    cfg_rvalid cfg_rdata[*] probe_ready fill_ready}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads of the top's cells beside the slice
# The slice's timing views are written without the drivers, because a view
# would count the clock port's driver into every arc; the top times its own.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $near_inputs $bus_inputs $ready_inputs $scan_inputs]
}
set_load 4 [concat $far_outputs $scan_outputs]

# Port budgets, from the mean clock arrival at the registers
# The slice captures every input and launches every output at a register next
# to its pin, so the budgets give the top what its wiring needs. The minimum
# delays are the top register's clock-to-output on an input, and the wire back
# to the capturing register on an output.
set outside [at_mean_arrival clk]

# Probe, fill entry and reset, from registers in the channel beside the slice
set_input_delay {*}$outside -max 250 $near_inputs
set_input_delay {*}$outside -min 30 $near_inputs

# Fill data and configuration, broadcast from the hub or the strip
set_input_delay {*}$outside -max 700 $bus_inputs
set_input_delay {*}$outside -min 30 $bus_inputs

# Ready handshakes of the response and miss ports
set_input_delay {*}$outside -max 500 $ready_inputs
set_input_delay {*}$outside -min 30 $ready_inputs

# Responses, misses, read data and the ready outputs, taken in the hub or the strip
# fill_ready is decoded from fill_valid in the same cycle, so that path has
# 1081 - 250 - 700 = 131 ps inside the slice, enough for the gate at the pins.
set_output_delay {*}$outside -max 700 $far_outputs
set_output_delay {*}$outside -min -100 $far_outputs

# The fill_valid to fill_ready path would need 78 ps of hold padding at FF,
# more than its 131 ps of setup room at SS, so the top pads the hold of that
# path on its own wires and this output asks no hold margin of the slice.
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Scan ports, registered like the near ports
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min -100 $scan_outputs
