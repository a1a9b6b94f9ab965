# homam_ixc: the top, eight ixc_slice partitions under the crossbar,
# the two AXI4 read ports and the AHB-Lite port.
# Targets from the Homam-IXC requirements.

kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz core clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0                # 250 MHz AHB clock, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.450]        # the query fabric is adjacent
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi0_*"
modes = ["func"]
input_ns = [0.0, 0.400]        # the HBM controller sits in the notch
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi1_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[goal]]
figure = "bench_msteps_per_s"  # FIGURE msteps_per_s, from the sustained workload
min = 7200

[[goal]]
figure = "bench_hit_latency_cycles"   # FIGURE hit_latency_cycles, port to port, no contention
max = 10

# Outline at RTL freeze: the L-shaped die around the notch, 488.6 x 700.1 um
# bounding box (342,070 um2), set by eight slices, the hub and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 343000
