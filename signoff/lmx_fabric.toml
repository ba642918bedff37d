include = "signoff/lmx_fabric.limits.toml"
design = "designs/lmx_fabric.json"
patience = 4

[files]
synth = "build/lmx_fabric/results/asap7/lmx_fabric/base/1_2_yosys.v"
odb = "build/lmx_fabric/results/asap7/lmx_fabric/eco/6_final.odb"
gds = "build/lmx_fabric/results/asap7/lmx_fabric/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/lmx_fabric/lmx_fabric.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lmx_fabric/lmx_fabric.sdc"]

# Power over the 2,000 virus cycles alone. Each of the 42 bumps feeds the
# four 1.6 um M9 strips under its 16 um pad, at the pad's centre row. The
# sources below are written by flow/lmx_fabric/bump_sources.py from the
# bumps.txt that the grid step leaves beside the results. Columns alternate
# VDD and VSS at a 50 um pitch, centred on the 668.928 x 151.74 um die.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 16.664, 25.87], ["M9", 11.864, 25.87], ["M9", 7.064, 25.87], ["M9", 2.264, 25.87], ["M9", 16.664, 75.87], ["M9", 11.864, 75.87], ["M9", 7.064, 75.87], ["M9", 2.264, 75.87], ["M9", 16.664, 125.87], ["M9", 11.864, 125.87], ["M9", 7.064, 125.87], ["M9", 2.264, 125.87], ["M9", 116.664, 25.87], ["M9", 111.864, 25.87], ["M9", 107.064, 25.87], ["M9", 102.264, 25.87], ["M9", 116.664, 75.87], ["M9", 111.864, 75.87], ["M9", 107.064, 75.87], ["M9", 102.264, 75.87], ["M9", 116.664, 125.87], ["M9", 111.864, 125.87], ["M9", 107.064, 125.87], ["M9", 102.264, 125.87], ["M9", 216.664, 25.87], ["M9", 211.864, 25.87], ["M9", 207.064, 25.87], ["M9", 202.264, 25.87], ["M9", 216.664, 75.87], ["M9", 211.864, 75.87], ["M9", 207.064, 75.87], ["M9", 202.264, 75.87], ["M9", 216.664, 125.87], ["M9", 211.864, 125.87], ["M9", 207.064, 125.87], ["M9", 202.264, 125.87], ["M9", 316.664, 25.87], ["M9", 311.864, 25.87], ["M9", 307.064, 25.87], ["M9", 302.264, 25.87], ["M9", 316.664, 75.87], ["M9", 311.864, 75.87], ["M9", 307.064, 75.87], ["M9", 302.264, 75.87], ["M9", 316.664, 125.87], ["M9", 311.864, 125.87], ["M9", 307.064, 125.87], ["M9", 302.264, 125.87], ["M9", 416.664, 25.87], ["M9", 411.864, 25.87], ["M9", 407.064, 25.87], ["M9", 402.264, 25.87], ["M9", 416.664, 75.87], ["M9", 411.864, 75.87], ["M9", 407.064, 75.87], ["M9", 402.264, 75.87], ["M9", 416.664, 125.87], ["M9", 411.864, 125.87], ["M9", 407.064, 125.87], ["M9", 402.264, 125.87], ["M9", 516.664, 25.87], ["M9", 511.864, 25.87], ["M9", 507.064, 25.87], ["M9", 502.264, 25.87], ["M9", 516.664, 75.87], ["M9", 511.864, 75.87], ["M9", 507.064, 75.87], ["M9", 502.264, 75.87], ["M9", 516.664, 125.87], ["M9", 511.864, 125.87], ["M9", 507.064, 125.87], ["M9", 502.264, 125.87], ["M9", 616.664, 25.87], ["M9", 611.864, 25.87], ["M9", 607.064, 25.87], ["M9", 602.264, 25.87], ["M9", 616.664, 75.87], ["M9", 611.864, 75.87], ["M9", 607.064, 75.87], ["M9", 602.264, 75.87], ["M9", 616.664, 125.87], ["M9", 611.864, 125.87], ["M9", 607.064, 125.87], ["M9", 602.264, 125.87]]
sources.VSS = [["M9", 66.664, 25.87], ["M9", 61.864, 25.87], ["M9", 57.064, 25.87], ["M9", 52.264, 25.87], ["M9", 66.664, 75.87], ["M9", 61.864, 75.87], ["M9", 57.064, 75.87], ["M9", 52.264, 75.87], ["M9", 66.664, 125.87], ["M9", 61.864, 125.87], ["M9", 57.064, 125.87], ["M9", 52.264, 125.87], ["M9", 166.664, 25.87], ["M9", 161.864, 25.87], ["M9", 157.064, 25.87], ["M9", 152.264, 25.87], ["M9", 166.664, 75.87], ["M9", 161.864, 75.87], ["M9", 157.064, 75.87], ["M9", 152.264, 75.87], ["M9", 166.664, 125.87], ["M9", 161.864, 125.87], ["M9", 157.064, 125.87], ["M9", 152.264, 125.87], ["M9", 266.664, 25.87], ["M9", 261.864, 25.87], ["M9", 257.064, 25.87], ["M9", 252.264, 25.87], ["M9", 266.664, 75.87], ["M9", 261.864, 75.87], ["M9", 257.064, 75.87], ["M9", 252.264, 75.87], ["M9", 266.664, 125.87], ["M9", 261.864, 125.87], ["M9", 257.064, 125.87], ["M9", 252.264, 125.87], ["M9", 366.664, 25.87], ["M9", 361.864, 25.87], ["M9", 357.064, 25.87], ["M9", 352.264, 25.87], ["M9", 366.664, 75.87], ["M9", 361.864, 75.87], ["M9", 357.064, 75.87], ["M9", 352.264, 75.87], ["M9", 366.664, 125.87], ["M9", 361.864, 125.87], ["M9", 357.064, 125.87], ["M9", 352.264, 125.87], ["M9", 466.664, 25.87], ["M9", 461.864, 25.87], ["M9", 457.064, 25.87], ["M9", 452.264, 25.87], ["M9", 466.664, 75.87], ["M9", 461.864, 75.87], ["M9", 457.064, 75.87], ["M9", 452.264, 75.87], ["M9", 466.664, 125.87], ["M9", 461.864, 125.87], ["M9", 457.064, 125.87], ["M9", 452.264, 125.87], ["M9", 566.664, 25.87], ["M9", 561.864, 25.87], ["M9", 557.064, 25.87], ["M9", 552.264, 25.87], ["M9", 566.664, 75.87], ["M9", 561.864, 75.87], ["M9", 557.064, 75.87], ["M9", 552.264, 75.87], ["M9", 566.664, 125.87], ["M9", 561.864, 125.87], ["M9", 557.064, 125.87], ["M9", 552.264, 125.87], ["M9", 666.664, 25.87], ["M9", 661.864, 25.87], ["M9", 657.064, 25.87], ["M9", 652.264, 25.87], ["M9", 666.664, 75.87], ["M9", 661.864, 75.87], ["M9", 657.064, 75.87], ["M9", 652.264, 75.87], ["M9", 666.664, 125.87], ["M9", 661.864, 125.87], ["M9", 657.064, 125.87], ["M9", 652.264, 125.87]]

# Hardened tile
[[macro]]
name = "lmx_tile"
lef = "build/lmx_fabric/tile/lmx_tile.lef"
lib = { slow = "build/lmx_fabric/tile/lmx_tile_SS.lib", typical = "build/lmx_fabric/tile/lmx_tile_TT.lib", fast = "build/lmx_fabric/tile/lmx_tile_FF.lib" }
gds = "build/lmx_tile/results/asap7/lmx_tile/eco/6_final.gds"
model = ["rtl/lmx_tile.sv"]

# Port drivers and loads of the chip top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports, a fifth of the core period on the tester side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]

# Scan chains, stitched by the flow after global placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves the chains open and the flow links every scan flop's SI by location"

# Register crossing between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_ring_target.core_acknowledge", "u_ring_target.core_reset_flag"]
reason = "four-phase request and acknowledge levels, and the core-reset flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_address", "u_ring_node.ring_write", "u_ring_node.ring_write_data"]
reason = "held by the ring node from before the request level rises until the acknowledge is seen, and taken by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.core_read_data", "u_ring_target.core_refused"]
reason = "held by the ring target from before the acknowledge level rises until the request falls, and taken by the ring node on the synchronised acknowledge"

# Resets, asserted asynchronously and released through two-flop synchronisers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset_out_n"]
reason = "core reset, released on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.reset_out_n"]
reason = "ring reset, released on ring_clk"
