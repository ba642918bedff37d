# Prosperon-LMX fabric, block top: the specification's limits

kind = "block"
kit = "asap7"

# Top's own logic, planned at 15,000 cells; the ceiling is twice that
cells = 30000

# Corners: the kit's SS (0.63 V, 100 C), TT and FF

[limits]
# 3% of 0.70 V at 1.25 times the power-virus power is 2.4% at the virus power.
# The top's share, from the bumps to the tile pins and the spine's cells, is two thirds.
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=power_virus"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Stage side: adjacent stages
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Memory side: the pool is farther away
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]

# Throughput and fixed latency, from the power-virus run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 16.0

[[goal]]
figure = "bench_request_latency_cycles"
max = 5

[[goal]]
figure = "bench_result_latency_cycles"
max = 5

# Outline from the starting utilization of 52% in the tiles: eight tiles of
# about 7,600 um2, seven channels under 10 um, a spine sized by the nets that
# cross each cut, and the north row, drawn at about 5:1 (near 722 x 144 um)
[[goal]]
figure = "die_area_um2"
max = 105000
