# Block global routing layers and adjustment

# The platform's settings, then a layer adjustment of 22% where the platform
# sets 25%. With 25%, the block of commit 26fec3e routed globally without
# overflow, but the incremental route after slew repair (621 buffers) left
# three horizontal gcells of the schedule table one track over (x 286 to
# 306 um, y 20 to 26 um), and the global route step stopped there
# (GRT-0115/0116; the tool proposed 22%). The same database with 22%
# routed it without overflow (diagnosis runs diag_a and diag_b,
# runs/lmx_fabric/straps_build.rst).
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
