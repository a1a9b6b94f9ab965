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
set data_inputs [get_ports {probe_valid probe_data[*] fill_valid fill_id[*] fill_err fill_data[*]
    cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set ready_inputs [get_ports {resp_ready miss_ready}]
set scan_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {resp_valid resp_data[*] miss_valid miss_line[*] miss_id[*]
    cfg_rvalid cfg_rdata[*]}]
set ready_outputs [get_ports {probe_ready fill_ready}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads of the top's cells beside the slice
# The slice's timing views are written without the drivers, because a view
# would count the clock port's driver into every arc; the top times its own.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $data_inputs $ready_inputs $scan_inputs]
}
set_load 4 [concat $data_outputs $ready_outputs $scan_outputs]

# Port budgets, from the mean clock arrival at the registers
# A data port is registered at the top beside the slice, in the channel at its
# pin edge. The outside then holds a register's clock-to-output and under 50 um
# of wire, or that wire and a register's setup, about 100 ps at SS; it is given
# 250 ps. A ready signal also passes the top's arbiter or skid logic, so the
# outside keeps 780 ps and the slice must drive or take it at a register next to
# the pin.
set outside [at_mean_arrival clk]

# Probe, fill and configuration inputs, and the reset retimed beside the slice
set_input_delay {*}$outside -max 250 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Response and miss outputs, and configuration read data
set_output_delay {*}$outside -max 250 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Ready handshakes
set_input_delay {*}$outside -max 780 $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs
set_output_delay {*}$outside -max 780 $ready_outputs
set_output_delay {*}$outside -min 0 $ready_outputs

# Scan ports, registered like the data ports
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
