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
