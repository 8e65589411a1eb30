# Greenfinch-CSL top: eight shading tiles, the bank spine, fill, scheduling and registers
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 14,000 cells; this ceiling is twice that
cells = 28000

# Static drop at power-virus power. The top's share of 2.4% for both levels,
# so that the sum stays under 3% at 1.2 times that power.
[limits]
ir_drop_pct = 1.9

# Signals up to metal 7; metal 8 and metal 9 carry supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Bank and material-list memory power for IR analysis
[power]
workload = "test=virus"
macro_mw = { fakeram7_64x256 = 3.5, fakeram_32x46 = 0.6 }

# Throughput at the two L2 fill ports: 32 pixels a clock is 38.4 Gpixel/s at 1.2 GHz
[[goal]]
figure = "bench_fill_pixels_per_cycle"
min = 32.0

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# AXI4-Lite clock, 600 MHz, synchronous to the core clock
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

# Scan shift: every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# L2 fill ports, across the die
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# Dispatch ports, the shader clusters adjoin
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L1 return bus slices
[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite, half the 600 MHz period
[[timing.port]]
name = ["axi_*", "aresetn"]
modes = ["func"]
input_ns = [0.0, 0.8333]
output_ns = [0.0, 0.8333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port in functional mode, half the core period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4167]
output_ns = [0.0, 0.4167]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
