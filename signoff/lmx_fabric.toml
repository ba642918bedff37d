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

# Power over the 2,000 virus cycles alone. The grid is fed at one point in
# the centre of each 16 um M9 bump pad, as the flow draws them
# (flow/lmx_fabric/bumps.tcl writes the same list to bumps.txt beside the
# results). Columns alternate VDD and VSS at a 50 um pitch, centred on the
# 648.96 x 151.74 um die.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 49.48, 25.87], ["M9", 49.48, 75.87], ["M9", 49.48, 125.87], ["M9", 149.48, 25.87], ["M9", 149.48, 75.87], ["M9", 149.48, 125.87], ["M9", 249.48, 25.87], ["M9", 249.48, 75.87], ["M9", 249.48, 125.87], ["M9", 349.48, 25.87], ["M9", 349.48, 75.87], ["M9", 349.48, 125.87], ["M9", 449.48, 25.87], ["M9", 449.48, 75.87], ["M9", 449.48, 125.87], ["M9", 549.48, 25.87], ["M9", 549.48, 75.87], ["M9", 549.48, 125.87]]
sources.VSS = [["M9", 99.48, 25.87], ["M9", 99.48, 75.87], ["M9", 99.48, 125.87], ["M9", 199.48, 25.87], ["M9", 199.48, 75.87], ["M9", 199.48, 125.87], ["M9", 299.48, 25.87], ["M9", 299.48, 75.87], ["M9", 299.48, 125.87], ["M9", 399.48, 25.87], ["M9", 399.48, 75.87], ["M9", 399.48, 125.87], ["M9", 499.48, 25.87], ["M9", 499.48, 75.87], ["M9", 499.48, 125.87], ["M9", 599.48, 25.87], ["M9", 599.48, 75.87], ["M9", 599.48, 125.87]]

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
