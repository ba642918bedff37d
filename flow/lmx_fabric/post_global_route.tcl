# Block global route hook

# Repair slew and capacitance once more on the last global route. The flow
# repairs them before its last incremental route, which then lengthened a
# select net from 292 to 377 um, and sign-off read 355.8 ps on it against
# 320 (runs/lmx_fabric/slew_nets.rst).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# Mend the tile inputs that repair still leaves short of hold. The routed
# extraction reads them worse than this step's global-route parasitics: on
# the rebuilt block of commit 3155230 this step ended at +2.29 ps at FF, and
# the flow's own extraction and sign-off both read -18.5 ps on the same
# memory response inputs (2,104 endpoints), each with 108 ps or more of
# setup at SS. Each input under 35 ps here that keeps 40 ps of setup gets a
# delay cell a round, so that about 15 ps remain once routed. The cells go
# in by database edits and are routed once a round: one insert_buffer at a
# time took 67 minutes for 7,935 cells on the re-placed block.
source flow/scripts/reference_register.tcl
source flow/lmx_fabric/tile_input_hold.tcl
mend_tile_input_hold post_global_route 35 40 4 "" 6000 odb
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_check_types -max_slew -max_capacitance -violators

