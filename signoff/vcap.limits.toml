# Urtica-VCAP, flat block: the specification's limits
kind = "block"
kit = "asap7"

# about 50,000 instances planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power estimates for static IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram7_256x32 = 1.0

# clocks by mode: in shift every domain runs on test_clk
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["vid_clk"]
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.008, 0.101]

[[timing.clock]]
name = ["sink_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# every port: driver and load of the integration
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ingress, west edge
[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 1.5]

# AXI4 master, east edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# sink and configuration, south edge
[[timing.port]]
name = ["snk_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: every timed port against test_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# capture sustains one pixel per core_clk cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lost_pixels"
max = 0

# outline fixed at RTL freeze: 1.2:1 at 54% utilization, die 245.808 x 205.740 um
[[goal]]
figure = "die_area_um2"
max = 50573
