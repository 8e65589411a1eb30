# Greenfinch-CSL shading tile: one hardened partition, placed eight times at the top
kind = "block"
kit = "asap7"

# Planned size 25,000 cells; this ceiling is twice that
cells = 50000

# Static drop at power-virus power. The tile's share of 2.4% for both levels,
# so that the sum stays under 3% at 1.2 times that power.
[limits]
ir_drop_pct = 0.5

# Metal 1 to metal 6 only; the top routes and straps above
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

# Scan shift, 100 MHz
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
