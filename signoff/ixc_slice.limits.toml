# ixc_slice: one of the eight hardened slices of homam_ixc.
# Targets from the Homam-IXC requirements. Port budgets of the slice are
# set by the design and stand in its own configuration.

kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"        # M7 and above belong to the top

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz core clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x128 = 1.2, fakeram7_64x256 = 1.2, fakeram7_64x28 = 0.5, fakeram_32x46 = 0.5, fakeregfile_32x46 = 0.5 }

# Outline at RTL freeze: the rectangle that gives 52% starting utilization,
# 237.6 x 99.36 um (23,607.9 um2), with room for the site grid only
[[goal]]
figure = "die_area_um2"
max = 23700
