# Block global route hook

# Repair slew and capacitance once more on the last global route. The flow
# repairs them before its last incremental route, which then lengthened a
# select net from 292 to 377 um, and sign-off read 355.8 ps on it against
# 320 (runs/lmx_fabric/slew_nets.rst).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# Mend the tile inputs that repair still leaves short of hold
source flow/scripts/reference_register.tcl
source flow/lmx_fabric/tile_input_hold.tcl
mend_tile_input_hold post_global_route 5 40 4
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_check_types -max_slew -max_capacitance -violators
