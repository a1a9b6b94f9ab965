# Slice placement

source flow/ixc_slice/setup.tcl
open_stage $level pdn
set_opt_config -keep_port_buffers 1

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place once without timing, to order the scan chains by location
global_placement -density $place_density

# Stitch the chains, keeping the synchronizers' first stages off their ends
file mkdir build/$level/place
stitch_scan_chains $scan_chains scan_in scan_out BUFx4_ASAP7_75t_L $sync_first_stages \
    build/$level/place/scan_chains.txt
global_connect

# Buffer the ports, so that each has its own driver or load at the pin
buffer_ports

# Place again, timing- and routability-driven, from the first placement
# A partial blockage holds the pick region below its density limit. Legalization
# would take it as a full blockage, so it is removed before that.
set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[pick_region]]
$blockage setMaxDensity [expr {100.0 * $pick_density}]
global_placement -incremental -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $blockage

# Save the global placement for the early checks, and hold it to the flow's rules
estimate_parasitics -placement
check_flow_rules
write_def build/$level/place/global.def
write_verilog build/$level/place/global.v

# Repair slew, load and fanout, then setup at the slow corner
# Repair the scan enable's tree with its case analysis lifted
# Under case analysis the timer gives scan_en's net no slew, so the repair
# would leave it as it is, while sign-off holds it to the limit.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0

# Legalize
global_connect
detailed_placement
improve_placement
check_placement

# Report
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_figures $level place [report_pick_loop]
save_stage $level place
