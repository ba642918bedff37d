include = "signoff/lmx_fabric.limits.toml"
design = "designs/lmx_fabric.json"
patience = 4

[files]
synth = "build/lmx_fabric/results/asap7/lmx_fabric/base/1_2_yosys.v"
odb = "build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb"
gds = "build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/lmx_fabric/lmx_fabric.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lmx_fabric/lmx_fabric.sdc"]

# Power over the 2,000 virus cycles alone. Each of the 36 bumps feeds the
# four 1.6 um M9 strips under its 16 um pad, at the pad's centre row. The
# sources below are written by flow/lmx_fabric/bump_sources.py from the
# bumps.txt that the grid step leaves beside the results. Columns alternate
# VDD and VSS at a 50 um pitch, centred on the 648.96 x 151.74 um die.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 56.68, 25.87], ["M9", 51.88, 25.87], ["M9", 47.08, 25.87], ["M9", 42.28, 25.87], ["M9", 56.68, 75.87], ["M9", 51.88, 75.87], ["M9", 47.08, 75.87], ["M9", 42.28, 75.87], ["M9", 56.68, 125.87], ["M9", 51.88, 125.87], ["M9", 47.08, 125.87], ["M9", 42.28, 125.87], ["M9", 156.68, 25.87], ["M9", 151.88, 25.87], ["M9", 147.08, 25.87], ["M9", 142.28, 25.87], ["M9", 156.68, 75.87], ["M9", 151.88, 75.87], ["M9", 147.08, 75.87], ["M9", 142.28, 75.87], ["M9", 156.68, 125.87], ["M9", 151.88, 125.87], ["M9", 147.08, 125.87], ["M9", 142.28, 125.87], ["M9", 256.68, 25.87], ["M9", 251.88, 25.87], ["M9", 247.08, 25.87], ["M9", 242.28, 25.87], ["M9", 256.68, 75.87], ["M9", 251.88, 75.87], ["M9", 247.08, 75.87], ["M9", 242.28, 75.87], ["M9", 256.68, 125.87], ["M9", 251.88, 125.87], ["M9", 247.08, 125.87], ["M9", 242.28, 125.87], ["M9", 356.68, 25.87], ["M9", 351.88, 25.87], ["M9", 347.08, 25.87], ["M9", 342.28, 25.87], ["M9", 356.68, 75.87], ["M9", 351.88, 75.87], ["M9", 347.08, 75.87], ["M9", 342.28, 75.87], ["M9", 356.68, 125.87], ["M9", 351.88, 125.87], ["M9", 347.08, 125.87], ["M9", 342.28, 125.87], ["M9", 456.68, 25.87], ["M9", 451.88, 25.87], ["M9", 447.08, 25.87], ["M9", 442.28, 25.87], ["M9", 456.68, 75.87], ["M9", 451.88, 75.87], ["M9", 447.08, 75.87], ["M9", 442.28, 75.87], ["M9", 456.68, 125.87], ["M9", 451.88, 125.87], ["M9", 447.08, 125.87], ["M9", 442.28, 125.87], ["M9", 556.68, 25.87], ["M9", 551.88, 25.87], ["M9", 547.08, 25.87], ["M9", 542.28, 25.87], ["M9", 556.68, 75.87], ["M9", 551.88, 75.87], ["M9", 547.08, 75.87], ["M9", 542.28, 75.87], ["M9", 556.68, 125.87], ["M9", 551.88, 125.87], ["M9", 547.08, 125.87], ["M9", 542.28, 125.87]]
sources.VSS = [["M9", 106.68, 25.87], ["M9", 101.88, 25.87], ["M9", 97.08, 25.87], ["M9", 92.28, 25.87], ["M9", 106.68, 75.87], ["M9", 101.88, 75.87], ["M9", 97.08, 75.87], ["M9", 92.28, 75.87], ["M9", 106.68, 125.87], ["M9", 101.88, 125.87], ["M9", 97.08, 125.87], ["M9", 92.28, 125.87], ["M9", 206.68, 25.87], ["M9", 201.88, 25.87], ["M9", 197.08, 25.87], ["M9", 192.28, 25.87], ["M9", 206.68, 75.87], ["M9", 201.88, 75.87], ["M9", 197.08, 75.87], ["M9", 192.28, 75.87], ["M9", 206.68, 125.87], ["M9", 201.88, 125.87], ["M9", 197.08, 125.87], ["M9", 192.28, 125.87], ["M9", 306.68, 25.87], ["M9", 301.88, 25.87], ["M9", 297.08, 25.87], ["M9", 292.28, 25.87], ["M9", 306.68, 75.87], ["M9", 301.88, 75.87], ["M9", 297.08, 75.87], ["M9", 292.28, 75.87], ["M9", 306.68, 125.87], ["M9", 301.88, 125.87], ["M9", 297.08, 125.87], ["M9", 292.28, 125.87], ["M9", 406.68, 25.87], ["M9", 401.88, 25.87], ["M9", 397.08, 25.87], ["M9", 392.28, 25.87], ["M9", 406.68, 75.87], ["M9", 401.88, 75.87], ["M9", 397.08, 75.87], ["M9", 392.28, 75.87], ["M9", 406.68, 125.87], ["M9", 401.88, 125.87], ["M9", 397.08, 125.87], ["M9", 392.28, 125.87], ["M9", 506.68, 25.87], ["M9", 501.88, 25.87], ["M9", 497.08, 25.87], ["M9", 492.28, 25.87], ["M9", 506.68, 75.87], ["M9", 501.88, 75.87], ["M9", 497.08, 75.87], ["M9", 492.28, 75.87], ["M9", 506.68, 125.87], ["M9", 501.88, 125.87], ["M9", 497.08, 125.87], ["M9", 492.28, 125.87], ["M9", 606.68, 25.87], ["M9", 601.88, 25.87], ["M9", 597.08, 25.87], ["M9", 592.28, 25.87], ["M9", 606.68, 75.87], ["M9", 601.88, 75.87], ["M9", 597.08, 75.87], ["M9", 592.28, 75.87], ["M9", 606.68, 125.87], ["M9", 601.88, 125.87], ["M9", 597.08, 125.87], ["M9", 592.28, 125.87]]

# Hardened tile
[[macro]]
name = "lmx_tile"
lef = "build/lmx_fabric/tile/lmx_tile.lef"
lib = { slow = "build/lmx_fabric/tile/lmx_tile_SS.lib", typical = "build/lmx_fabric/tile/lmx_tile_TT.lib", fast = "build/lmx_fabric/tile/lmx_tile_FF.lib" }
gds = "build/lmx_tile/results/asap7/lmx_tile/base/6_final.gds"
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
