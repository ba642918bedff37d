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
# two 1.6 um M9 strips of its rail under its 16 um pad, at four rows 4 um
# apart, since the pad lands on each strip over its whole 16 um. The
# sources below are written by flow/lmx_fabric/bump_sources.py from the
# bumps.txt that the grid step leaves beside the results. The rails
# alternate along and across the columns at a 50 um pitch, centred on the
# 708.864 x 142.83 um die.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 31.832, 15.415], ["M9", 31.832, 19.415], ["M9", 31.832, 23.415], ["M9", 31.832, 27.415], ["M9", 22.232, 15.415], ["M9", 22.232, 19.415], ["M9", 22.232, 23.415], ["M9", 22.232, 27.415], ["M9", 31.832, 115.415], ["M9", 31.832, 119.415], ["M9", 31.832, 123.415], ["M9", 31.832, 127.415], ["M9", 22.232, 115.415], ["M9", 22.232, 119.415], ["M9", 22.232, 123.415], ["M9", 22.232, 127.415], ["M9", 81.832, 65.415], ["M9", 81.832, 69.415], ["M9", 81.832, 73.415], ["M9", 81.832, 77.415], ["M9", 72.232, 65.415], ["M9", 72.232, 69.415], ["M9", 72.232, 73.415], ["M9", 72.232, 77.415], ["M9", 131.832, 15.415], ["M9", 131.832, 19.415], ["M9", 131.832, 23.415], ["M9", 131.832, 27.415], ["M9", 122.232, 15.415], ["M9", 122.232, 19.415], ["M9", 122.232, 23.415], ["M9", 122.232, 27.415], ["M9", 131.832, 115.415], ["M9", 131.832, 119.415], ["M9", 131.832, 123.415], ["M9", 131.832, 127.415], ["M9", 122.232, 115.415], ["M9", 122.232, 119.415], ["M9", 122.232, 123.415], ["M9", 122.232, 127.415], ["M9", 181.832, 65.415], ["M9", 181.832, 69.415], ["M9", 181.832, 73.415], ["M9", 181.832, 77.415], ["M9", 172.232, 65.415], ["M9", 172.232, 69.415], ["M9", 172.232, 73.415], ["M9", 172.232, 77.415], ["M9", 231.832, 15.415], ["M9", 231.832, 19.415], ["M9", 231.832, 23.415], ["M9", 231.832, 27.415], ["M9", 222.232, 15.415], ["M9", 222.232, 19.415], ["M9", 222.232, 23.415], ["M9", 222.232, 27.415], ["M9", 231.832, 115.415], ["M9", 231.832, 119.415], ["M9", 231.832, 123.415], ["M9", 231.832, 127.415], ["M9", 222.232, 115.415], ["M9", 222.232, 119.415], ["M9", 222.232, 123.415], ["M9", 222.232, 127.415], ["M9", 281.832, 65.415], ["M9", 281.832, 69.415], ["M9", 281.832, 73.415], ["M9", 281.832, 77.415], ["M9", 272.232, 65.415], ["M9", 272.232, 69.415], ["M9", 272.232, 73.415], ["M9", 272.232, 77.415], ["M9", 331.832, 15.415], ["M9", 331.832, 19.415], ["M9", 331.832, 23.415], ["M9", 331.832, 27.415], ["M9", 322.232, 15.415], ["M9", 322.232, 19.415], ["M9", 322.232, 23.415], ["M9", 322.232, 27.415], ["M9", 331.832, 115.415], ["M9", 331.832, 119.415], ["M9", 331.832, 123.415], ["M9", 331.832, 127.415], ["M9", 322.232, 115.415], ["M9", 322.232, 119.415], ["M9", 322.232, 123.415], ["M9", 322.232, 127.415], ["M9", 381.832, 65.415], ["M9", 381.832, 69.415], ["M9", 381.832, 73.415], ["M9", 381.832, 77.415], ["M9", 372.232, 65.415], ["M9", 372.232, 69.415], ["M9", 372.232, 73.415], ["M9", 372.232, 77.415], ["M9", 431.832, 15.415], ["M9", 431.832, 19.415], ["M9", 431.832, 23.415], ["M9", 431.832, 27.415], ["M9", 422.232, 15.415], ["M9", 422.232, 19.415], ["M9", 422.232, 23.415], ["M9", 422.232, 27.415], ["M9", 431.832, 115.415], ["M9", 431.832, 119.415], ["M9", 431.832, 123.415], ["M9", 431.832, 127.415], ["M9", 422.232, 115.415], ["M9", 422.232, 119.415], ["M9", 422.232, 123.415], ["M9", 422.232, 127.415], ["M9", 481.832, 65.415], ["M9", 481.832, 69.415], ["M9", 481.832, 73.415], ["M9", 481.832, 77.415], ["M9", 472.232, 65.415], ["M9", 472.232, 69.415], ["M9", 472.232, 73.415], ["M9", 472.232, 77.415], ["M9", 531.832, 15.415], ["M9", 531.832, 19.415], ["M9", 531.832, 23.415], ["M9", 531.832, 27.415], ["M9", 522.232, 15.415], ["M9", 522.232, 19.415], ["M9", 522.232, 23.415], ["M9", 522.232, 27.415], ["M9", 531.832, 115.415], ["M9", 531.832, 119.415], ["M9", 531.832, 123.415], ["M9", 531.832, 127.415], ["M9", 522.232, 115.415], ["M9", 522.232, 119.415], ["M9", 522.232, 123.415], ["M9", 522.232, 127.415], ["M9", 581.832, 65.415], ["M9", 581.832, 69.415], ["M9", 581.832, 73.415], ["M9", 581.832, 77.415], ["M9", 572.232, 65.415], ["M9", 572.232, 69.415], ["M9", 572.232, 73.415], ["M9", 572.232, 77.415], ["M9", 631.832, 15.415], ["M9", 631.832, 19.415], ["M9", 631.832, 23.415], ["M9", 631.832, 27.415], ["M9", 622.232, 15.415], ["M9", 622.232, 19.415], ["M9", 622.232, 23.415], ["M9", 622.232, 27.415], ["M9", 631.832, 115.415], ["M9", 631.832, 119.415], ["M9", 631.832, 123.415], ["M9", 631.832, 127.415], ["M9", 622.232, 115.415], ["M9", 622.232, 119.415], ["M9", 622.232, 123.415], ["M9", 622.232, 127.415], ["M9", 681.832, 65.415], ["M9", 681.832, 69.415], ["M9", 681.832, 73.415], ["M9", 681.832, 77.415], ["M9", 672.232, 65.415], ["M9", 672.232, 69.415], ["M9", 672.232, 73.415], ["M9", 672.232, 77.415]]
sources.VSS = [["M9", 36.632, 65.415], ["M9", 36.632, 69.415], ["M9", 36.632, 73.415], ["M9", 36.632, 77.415], ["M9", 27.032, 65.415], ["M9", 27.032, 69.415], ["M9", 27.032, 73.415], ["M9", 27.032, 77.415], ["M9", 86.632, 15.415], ["M9", 86.632, 19.415], ["M9", 86.632, 23.415], ["M9", 86.632, 27.415], ["M9", 77.032, 15.415], ["M9", 77.032, 19.415], ["M9", 77.032, 23.415], ["M9", 77.032, 27.415], ["M9", 86.632, 115.415], ["M9", 86.632, 119.415], ["M9", 86.632, 123.415], ["M9", 86.632, 127.415], ["M9", 77.032, 115.415], ["M9", 77.032, 119.415], ["M9", 77.032, 123.415], ["M9", 77.032, 127.415], ["M9", 136.632, 65.415], ["M9", 136.632, 69.415], ["M9", 136.632, 73.415], ["M9", 136.632, 77.415], ["M9", 127.032, 65.415], ["M9", 127.032, 69.415], ["M9", 127.032, 73.415], ["M9", 127.032, 77.415], ["M9", 186.632, 15.415], ["M9", 186.632, 19.415], ["M9", 186.632, 23.415], ["M9", 186.632, 27.415], ["M9", 177.032, 15.415], ["M9", 177.032, 19.415], ["M9", 177.032, 23.415], ["M9", 177.032, 27.415], ["M9", 186.632, 115.415], ["M9", 186.632, 119.415], ["M9", 186.632, 123.415], ["M9", 186.632, 127.415], ["M9", 177.032, 115.415], ["M9", 177.032, 119.415], ["M9", 177.032, 123.415], ["M9", 177.032, 127.415], ["M9", 236.632, 65.415], ["M9", 236.632, 69.415], ["M9", 236.632, 73.415], ["M9", 236.632, 77.415], ["M9", 227.032, 65.415], ["M9", 227.032, 69.415], ["M9", 227.032, 73.415], ["M9", 227.032, 77.415], ["M9", 286.632, 15.415], ["M9", 286.632, 19.415], ["M9", 286.632, 23.415], ["M9", 286.632, 27.415], ["M9", 277.032, 15.415], ["M9", 277.032, 19.415], ["M9", 277.032, 23.415], ["M9", 277.032, 27.415], ["M9", 286.632, 115.415], ["M9", 286.632, 119.415], ["M9", 286.632, 123.415], ["M9", 286.632, 127.415], ["M9", 277.032, 115.415], ["M9", 277.032, 119.415], ["M9", 277.032, 123.415], ["M9", 277.032, 127.415], ["M9", 336.632, 65.415], ["M9", 336.632, 69.415], ["M9", 336.632, 73.415], ["M9", 336.632, 77.415], ["M9", 327.032, 65.415], ["M9", 327.032, 69.415], ["M9", 327.032, 73.415], ["M9", 327.032, 77.415], ["M9", 386.632, 15.415], ["M9", 386.632, 19.415], ["M9", 386.632, 23.415], ["M9", 386.632, 27.415], ["M9", 377.032, 15.415], ["M9", 377.032, 19.415], ["M9", 377.032, 23.415], ["M9", 377.032, 27.415], ["M9", 386.632, 115.415], ["M9", 386.632, 119.415], ["M9", 386.632, 123.415], ["M9", 386.632, 127.415], ["M9", 377.032, 115.415], ["M9", 377.032, 119.415], ["M9", 377.032, 123.415], ["M9", 377.032, 127.415], ["M9", 436.632, 65.415], ["M9", 436.632, 69.415], ["M9", 436.632, 73.415], ["M9", 436.632, 77.415], ["M9", 427.032, 65.415], ["M9", 427.032, 69.415], ["M9", 427.032, 73.415], ["M9", 427.032, 77.415], ["M9", 486.632, 15.415], ["M9", 486.632, 19.415], ["M9", 486.632, 23.415], ["M9", 486.632, 27.415], ["M9", 477.032, 15.415], ["M9", 477.032, 19.415], ["M9", 477.032, 23.415], ["M9", 477.032, 27.415], ["M9", 486.632, 115.415], ["M9", 486.632, 119.415], ["M9", 486.632, 123.415], ["M9", 486.632, 127.415], ["M9", 477.032, 115.415], ["M9", 477.032, 119.415], ["M9", 477.032, 123.415], ["M9", 477.032, 127.415], ["M9", 536.632, 65.415], ["M9", 536.632, 69.415], ["M9", 536.632, 73.415], ["M9", 536.632, 77.415], ["M9", 527.032, 65.415], ["M9", 527.032, 69.415], ["M9", 527.032, 73.415], ["M9", 527.032, 77.415], ["M9", 586.632, 15.415], ["M9", 586.632, 19.415], ["M9", 586.632, 23.415], ["M9", 586.632, 27.415], ["M9", 577.032, 15.415], ["M9", 577.032, 19.415], ["M9", 577.032, 23.415], ["M9", 577.032, 27.415], ["M9", 586.632, 115.415], ["M9", 586.632, 119.415], ["M9", 586.632, 123.415], ["M9", 586.632, 127.415], ["M9", 577.032, 115.415], ["M9", 577.032, 119.415], ["M9", 577.032, 123.415], ["M9", 577.032, 127.415], ["M9", 636.632, 65.415], ["M9", 636.632, 69.415], ["M9", 636.632, 73.415], ["M9", 636.632, 77.415], ["M9", 627.032, 65.415], ["M9", 627.032, 69.415], ["M9", 627.032, 73.415], ["M9", 627.032, 77.415], ["M9", 686.632, 15.415], ["M9", 686.632, 19.415], ["M9", 686.632, 23.415], ["M9", 686.632, 27.415], ["M9", 677.032, 15.415], ["M9", 677.032, 19.415], ["M9", 677.032, 23.415], ["M9", 677.032, 27.415], ["M9", 686.632, 115.415], ["M9", 686.632, 119.415], ["M9", 686.632, 123.415], ["M9", 686.632, 127.415], ["M9", 677.032, 115.415], ["M9", 677.032, 119.415], ["M9", 677.032, 123.415], ["M9", 677.032, 127.415]]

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
