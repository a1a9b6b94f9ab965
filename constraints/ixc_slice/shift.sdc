# Slice, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set inputs [get_ports {probe_valid probe_data[*] fill_valid fill_id[*] fill_err fill_data[*]
    cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n resp_ready miss_ready scan_in[*]}]
set outputs [get_ports {resp_valid resp_data[*] miss_valid miss_line[*] miss_id[*]
    cfg_rvalid cfg_rdata[*] probe_ready fill_ready scan_out[*]}]

# Drivers and loads of the top's cells beside the slice
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# Port budgets, from the mean clock arrival at the registers
# The tester shifts every port at the same rate, so each side keeps 40% of the period.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
# Every input but scan_in[0] comes from a register of the top in this mode
# too, so the minimum is that register's clock-to-output, as in functional
# mode. scan_in[0] comes straight from the top's scan_in pin, so the parent
# must give that path the same 30 ps minimum.
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
