# ixc_slice_b: revision B of the slice, a functional ECO on revision A's routed
# database, with the same limits

include = "signoff/ixc_slice.limits.toml"
design = "designs/ixc_slice_b.json"

[files]
synth = "build/revb/ixc_slice/synth/ixc_slice.v"
def = "build/ixc_slice_b/final/ixc_slice.def"
gds = "build/ixc_slice_b/final/ixc_slice.gds"

# Revision A's routed slice is the start: the macros, the clock tree, the ports
# and their pins stay as they are
[frozen]
start = "build/ixc_slice/final/ixc_slice.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_fill.held*", "u_misses.landed_first*"]
reason = "revision B drops the fill register's hold flag and the registered first waiter (six flops), so these flops leave the clock tree's sinks; it adds no flop"

# The ECO's size: at most 300 of revision A's cells moved or removed
[[goal]]
figure = "cells_moved_or_removed"
value = "cells_moved + cells_removed"
max = 300

# Revision B's RTL removes six registers (u_fill.held, u_misses.landed_first[4:0])
# and adds none, against revision A's 4,726
[[goal]]
figure = "registers_removed"
value = "4726 - registers"
min = 6
max = 6

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/ixc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ixc_slice/shift.sdc"]

# Port budgets of the slice, as its constraints set them (see the slice port
# budgets page): near ports 250 ps outside, broadcast inputs and far outputs
# 700 ps, ready inputs 500 ps
[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [0.03, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.03, 0.70]
output_ns = [-0.1, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# fill_ready follows fill_valid through one gate, so the top takes its hold
[[timing.port]]
name = "fill_ready"
modes = ["func"]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.03, 0.50]
output_ns = [-0.1, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "resp_*"
modes = ["func"]
output_ns = [-0.1, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "miss_*"
modes = ["func"]
output_ns = [-0.1, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.25]
output_ns = [-0.1, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The kit ships no model or a model with other ports for these memories
[[macro]]
name = "fakeram_256x128"
model = ["macros/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops on the floorplan and stitched into four chains after the first placement"

# The scan flops have no asynchronous reset and the clock gates take scan_en
# as their test enable, so nothing in the slice needs test_mode. The port is
# kept as one of the scan ports that both levels declare.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset bypass or test-only logic in the slice; the clock gates' test enable is scan_en"
