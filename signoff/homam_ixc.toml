# homam_ixc: the top, with eight copies of the hardened slice

include = "signoff/homam_ixc.limits.toml"
design = "design.json"

[files]
synth = "build/homam_ixc/synth/homam_ixc.v"
def = "build/homam_ixc/final/homam_ixc.def"
gds = "build/homam_ixc/final/homam_ixc.gds"

[[mode]]
name = "func"
sdc = ["constraints/homam_ixc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/homam_ixc/shift.sdc"]

# Ports that the specification gives no budget: scan ports as the lanes, resets
# bounded from their pins, and every port in shift mode at 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The hardened slice, by its own views
[[macro]]
name = "ixc_slice"
lef = "build/ixc_slice/final/ixc_slice.lef"
gds = "build/ixc_slice/final/ixc_slice.gds"
lib = { slow = "build/ixc_slice/final/ixc_slice_SS.lib", typical = "build/ixc_slice/final/ixc_slice_TT.lib", fast = "build/ixc_slice/final/ixc_slice_FF.lib" }

# The memories inside the slice, with models of their own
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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and enters through its domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops on the floorplan and stitched into eight chains, each through the four chains of one slice, after the first placement"
