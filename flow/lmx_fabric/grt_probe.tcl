# Global route probe (not a flow step): the block's global route step up to
# its first incremental route, writing the database after each route, to
# see where that route overflows. DIAG_ADJ sets another layer adjustment.
# Run by the flow's run target on a copy of the tree step's database in a
# variant folder of its own, for example:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_fabric/config.mk \
#     TILE_VIEWS=build/lmx_fabric/tile FLOORPLAN_DIR=$PWD/build/lmx_fabric/floorplan_base \
#     FLOW_VARIANT=diag_a NUM_CORES=7 RUN_SCRIPT=flow/lmx_fabric/grt_probe.tcl \
#     RUN_LOG_NAME_STEM=diag run
# The runs diag_a and diag_b of runs/lmx_fabric/straps_build.rst read the
# hook as it was at commit 05a6361, before it set the flow's adjustment; it
# now sets 22% itself, which DIAG_ADJ overrides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/lmx_fabric/pre_global_route.tcl
if {[info exists ::env(DIAG_ADJ)]} {
  set_global_routing_layer_adjustment M2-M7 $::env(DIAG_ADJ)
  puts "diag: layer adjustment $::env(DIAG_ADJ)"
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/diag_first.rpt -congestion_iterations 30 -verbose -allow_congestion -resistance_aware
write_db $::env(RESULTS_DIR)/diag_first.odb
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/diag_incremental.rpt
write_db $::env(RESULTS_DIR)/diag_incremental.odb
puts "diag: done"
