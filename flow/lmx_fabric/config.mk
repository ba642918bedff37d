# lmx_fabric flow settings

export DESIGN_NAME = lmx_fabric
export DESIGN_NICKNAME = lmx_fabric
export WORK_HOME = $(abspath build/lmx_fabric)
export FLOW_VARIANT ?= base

include flow/scripts/asap7.mk

# Tile views, the slow one for synthesis
TILE_VIEWS ?= build/lmx_fabric/tile
export ADDITIONAL_LEFS = $(TILE_VIEWS)/lmx_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/lmx_tile_SS.lib
export ADDITIONAL_GDS = build/lmx_tile/results/asap7/lmx_tile/eco/6_final.gds
export SLOW_LIB_FILES += $(TILE_VIEWS)/lmx_tile_SS.lib
export FAST_LIB_FILES += $(TILE_VIEWS)/lmx_tile_FF.lib

# Synthesis. The tile enters as a macro through its Liberty, so its own
# top module stays out of the sources.
export VERILOG_FILES = rtl/lmx_pkg.sv $(filter-out rtl/lmx_pkg.sv rtl/lmx_tile.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = flow/lmx_fabric/lmx_fabric.sdc
export FABRIC_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
FLOORPLAN_DIR = $(WORK_HOME)/floorplan_$(FLOW_VARIANT)
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_DIR
export FOOTPRINT_TCL = flow/lmx_fabric/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
# Cut rows 4 um from each tile, so that none is left in the 5.04 um
# channels, where a 1.9 um sliver had no strap above it (PDN-0179)
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/lmx_fabric/pdn.tcl
export POST_PDN_TCL = flow/lmx_fabric/post_pdn.tcl

# Placement. The top's own scan flops join the tiles' chains after global
# placement, by location. At a density of 0.35 the schedule table's centre,
# where every entry's clock gate and buffer stand, held 10.7 signal pins a
# square um when routed, and every detailed route of the block kept its last
# violations there; at 0.25 the box held 7.8 after the global route step,
# and the block routed to 0 violations in 8 passes (run tp,
# runs/reset_build.rst).
export PLACE_DENSITY = 0.25

# Buffer every port. With the inputs alone buffered, sign-off's electrical
# check found 5,497 outputs that meet a tile's pin with no buffer between
# (the rebuild's sign-off run), since a tile counts as logic there.
export PRE_GLOBAL_PLACE_TCL = flow/lmx_fabric/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/lmx_fabric/post_global_place.tcl

# Place for wirelength and timing alone. With the routability mode on and the
# tile views from the clock tree, global placement diverged after its last
# routability iteration, and the wirelength rose twentyfold.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair. Slew and capacitance keep 30% and 20% below the limits, since the
# select and valid nets over the spine read within them on global-route
# parasitics and up to 22% over them once extracted (run f748879). Hold keeps
# 20 ps, because signoff read the tiles' inputs 13 ps worse at FF than the
# flow's 10 ps margin.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 20

# Clock tree. Sinks are clustered by 12 within 20 um, as in the tile. With
# the defaults, the top's registers spanned 638.7 to 763.1 ps at SS on the
# tree step of trial t11 (placement parasitics), the error counters and the
# port delay registers latest.
export PRE_CTS_TCL = flow/lmx_fabric/pre_cts.tcl
export POST_CTS_TCL = flow/lmx_fabric/cts.tcl
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20

# Routing. Repair after global routing works on every violating endpoint,
# 10 ps past zero. With the worst endpoint alone (run of commit 61d2aae), it
# worked on one valid input of 141 failing endpoints, which it could not
# mend, ended at -48.5 ps with 39 endpoints, and sign-off read -98 ps on top
# register paths whose drivers it had not sized. The iterations are bounded in
# flow/lmx_fabric/pre_global_route.tcl. The first global route may end with
# overflow, which the detailed router then clears; the incremental routes
# after repair may not, and stop the flow (GRT-0116).
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = flow/lmx_fabric/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/lmx_fabric/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export FASTROUTE_TCL = flow/lmx_fabric/fastroute.tcl

# End the detailed route after 35 passes. The block with narrow via stacks
# reached 4 violations, at one cell's two pins, by its 34th pass and kept
# them through pass 48, the later passes taking up to half an hour each on about
# one thread (runs/lmx_fabric/stacks.rst). The ECO stage routes again every
# net that this route leaves in a violation.
export DETAILED_ROUTE_END_ITERATION = 35

# Put the nets with the least slack on the layers of least resistance. On
# the tree step's database of run f748879 the flow's worst slack at global
# route went from -112.8 to -54.4 ps (run ra).
export ENABLE_RESISTANCE_AWARE = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = flow/lmx_fabric/final_report.tcl

# Reports: the stock metrics take minutes a stage on ten thousand ports
export SKIP_REPORT_METRICS = 1
