include = "signoff/lmx_tile.limits.toml"
design = "designs/lmx_tile.json"
patience = 2

[files]
synth = "build/lmx_tile/results/asap7/lmx_tile/base/1_2_yosys.v"
odb = "build/lmx_tile/results/asap7/lmx_tile/eco/6_final.odb"
gds = "build/lmx_tile/results/asap7/lmx_tile/eco/6_final.gds"

# Power over the 2,000 virus cycles alone, not the configuration before them
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["flow/lmx_tile/lmx_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lmx_tile/lmx_tile.sdc"]

# Port budgets of the tile, derived in the plan's section on the tile floorplan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "st_req_valid*"
input_ns = [0.04, 0.58]

[[timing.port]]
name = "st_req_data*"
input_ns = [0.0, 0.48]

[[timing.port]]
name = "st_req_parity*"
input_ns = [0.0, 0.48]

[[timing.port]]
name = "st_rsp_*"
output_ns = [0.0, 0.48]

[[timing.port]]
name = "mem_rsp_valid*"
input_ns = [0.04, 0.67]

[[timing.port]]
name = "mem_rsp_data*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "mem_rsp_parity*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "mem_req_*"
output_ns = [0.0, 0.53]

[[timing.port]]
name = "stage_enable*"
input_ns = [0.02, 0.7]

[[timing.port]]
name = "req_*"
input_ns = [0.02, 0.7]

[[timing.port]]
name = "rsp_*"
input_ns = [0.02, 0.7]

[[timing.port]]
name = "port_delay*"
input_ns = [0.02, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.55]

[[timing.port]]
name = "scan_enable"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.02, 0.7]

[[timing.port]]
name = "st_parity_error*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mem_parity_error*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.65]

# Scan chains, stitched by the flow after global placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves the chains open and the flow links every scan flop's SI by location"
