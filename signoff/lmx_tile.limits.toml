# Prosperon-LMX fabric, tile: the specification's limits

kind = "block"
kit = "asap7"

# One bit-slice tile, planned at 24,000 cells; the ceiling is twice that
cells = 48000

# Corners: the kit's SS (0.63 V, 100 C), TT and FF

[limits]
# 3% of 0.70 V at 1.25 times the power-virus power is 2.4% at the virus power.
# The tile's share, from its M6 supply pins to its cells, is one third.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=power_virus"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
