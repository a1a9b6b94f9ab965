# Slice power grid

source flow/ixc_slice/setup.tcl
open_stage $level floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
# for the top's M7 straps to land on. The M6 pitch is 2.7 um, so that each
# small memory (6 um tall) sits under at least two straps of each net.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory grids: M5 straps across each macro's M4 supply pins, tied to the M6 straps above
# The node and range key memories take a pair every 2.7 um. The small tag
# state, policy and context memories draw their current through few M6
# straps, so they take a pair every 1.35 um, four over the narrowest (6.08 um).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

define_pdn_grid -name small_memories -voltage_domains CORE -macro \
    -cells {fakeram7_64x28 fakeram_32x46 fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid small_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid small_memories -layers {M4 M5}
add_pdn_connect -grid small_memories -layers {M5 M6}

pdngen

# Check that every supply reaches its pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $level pdn
