# homam_ixc_b: revision B of the top, revision A's routed top with eight
# copies of revision B's slice, with the same limits

include = ["signoff/homam_ixc.limits.toml", "signoff/homam_ixc.bumps.toml"]
design = "designs/homam_ixc_b.json"

[files]
synth = "build/homam_ixc/synth/homam_ixc.v"
def = "build/homam_ixc_b/final/homam_ixc.def"
gds = "build/homam_ixc_b/final/homam_ixc.gds"

# The top's own layout does not change: only the slice inside it does
[frozen]
start = "build/homam_ixc/final/homam_ixc.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision B changes the slice alone, whose abstract keeps its pins, so the top's database is revision A's"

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

# Revision B's hardened slice, by its own views
[[macro]]
name = "ixc_slice"
lef = "build/ixc_slice_b/final/ixc_slice.lef"
gds = "build/ixc_slice_b/final/ixc_slice.gds"
lib = { slow = "build/ixc_slice_b/final/ixc_slice_SS.lib", typical = "build/ixc_slice_b/final/ixc_slice_TT.lib", fast = "build/ixc_slice_b/final/ixc_slice_FF.lib" }
# Revision B's slice is judged by a run of its own configuration, ixc_slice_b
report = "build/signoff/ixc_slice_b/report.json"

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
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_if.u_address_taken.u_register"]
modes = ["func"]
reason = "the AHB port's address_taken register, cleared at once by the pin through the cell's preset so that the port is idle from the first hclk edge in reset; the master drives IDLE in reset and leaves IDLE only after an edge at which it has seen the release, so the register's input equals its cleared value at the edge nearest the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and reaches only the clear and preset pins of its domain's reset synchronizers (u_core_reset, u_ahb_reset, u_ahb_reset_core), which assert at once and release on the second edge, and hresetn also the preset of u_ahb_if.u_address_taken, which the entry above takes; the core reset's at-once output gates the lanes' handshakes, sets the slices' and lanes' reset registers and clears the registers that a core reset clears, and reaches the registers that a core reset keeps on the AR paths and the AHB port's core side only through the two-flop synchronizer u_core_reset_edge, so that it changes their next state only at clk edges, and the R paths, which drop every beat while it is asserted; power-up is taken from both at-once outputs by the single register power_rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_if.request"]
modes = ["func"]
reason = "the AHB side's four-phase request, taken into the core by u_ahb_if.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_if.ack"]
modes = ["func"]
reason = "the core's four-phase acknowledge, taken into the AHB side by u_ahb_if.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_if.request_addr", "u_ahb_if.request_write", "u_ahb_if.request_wdata"]
modes = ["func"]
reason = "held on hclk while the request is high; the core takes them only when the synchronized request starts a command"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_if.ack_err", "u_ahb_if.ack_rdata"]
modes = ["func"]
reason = "held on clk while the acknowledge is high; the AHB side reads them only when the synchronized acknowledge arrives"

# Ports that the register map and the AXI use leave unread or constant
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every access is taken as a 32-bit access to the word that holds the address"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and every transfer is a single word"

[[allow]]
what = "unread_input"
names = ["axi*_rresp[0]"]
reason = "rresp[1] alone tells an error (SLVERR, DECERR) from a good beat (OKAY, EXOKAY)"

[[allow]]
what = "constant_output"
names = ["axi*_araddr[0]", "axi*_araddr[1]", "axi*_araddr[2]", "axi*_araddr[3]", "axi*_araddr[4]", "axi*_araddr[5]"]
reason = "every read fetches one 64-byte aligned line, so address bits [5:0] are zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock to the other; each is clocked by the launching flop's clock and opens while it is low, so the next domain takes the bit half a shift cycle later"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops on the floorplan and stitched after the first placement; chain i enters slice i from scan_in[i] as the RTL connects it, and the top's own flops and lockup latches are added behind the slice, before scan_out[i]"
