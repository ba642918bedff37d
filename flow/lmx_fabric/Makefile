# lmx_fabric block flow

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/lmx_fabric
TILE_VIEWS ?= $(BUILD)/tile
FLOW_VARIANT ?= base
RESULTS := $(BUILD)/results/asap7/lmx_fabric/$(FLOW_VARIANT)
FLOORPLAN := $(BUILD)/floorplan_$(FLOW_VARIANT)
SPINE ?= 48

# Channels of 5.04 um with the 83.376 um tile give 71 band periods,
# 708.864 um, and 14 bump columns. The rails alternate along every column,
# so each tile has bumps of both rails above it.
CHANNEL ?= 5.0
CORES ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lmx_fabric/config.mk \
  TILE_VIEWS=$(TILE_VIEWS) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(CORES) \
  TILE_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb

.PHONY: tile-views synth floorplan place grt route finish eco views cuts cuts-placed picture

# Write the tile's abstract and timing views, one corner to a session
TILE_RESULTS ?= build/lmx_tile/results/asap7/lmx_tile/eco
TILE_STAGE ?= 6_final
tile-views: $(TILE_VIEWS)/lmx_tile.lef

# Build the tile up to the stage that the views come from
$(TILE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -f Makefile tile-eco

$(TILE_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk cts

$(TILE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk place

$(TILE_VIEWS)/lmx_tile.lef: $(TILE_RESULTS)/$(TILE_STAGE).odb
	for corner in SS TT FF; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) TILE_STAGE=$(TILE_STAGE) \
	  TILE_RESULTS=$(TILE_RESULTS) openroad -no_init -threads 4 -exit flow/lmx_fabric/tile_views.tcl || exit 1; \
	done

$(FLOORPLAN)/floorplan.mk: flow/lmx_fabric/floorplan.py $(TILE_VIEWS)/lmx_tile.lef
	python3 flow/lmx_fabric/floorplan.py --tile-lef $(TILE_VIEWS)/lmx_tile.lef --spine $(SPINE) --channel $(CHANNEL) --out $(FLOORPLAN)

synth: $(FLOORPLAN)/floorplan.mk
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

grt: place
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# Repair the routed block on its own extraction, with the nets that the
# repairs create or change estimated from placement, then route the whole
# block again from a fresh global route, and report and stream it. The
# thread count is pinned so that the run repeats.
# The edits before the repairs (eco_edits.tcl): a BUFx2 on each port that
# meets only a tile pin (424 memory response data inputs on the block of
# commit a1587a5); each table entry clock net whose flops read over 62 ps of
# slew at SS cut once, in halves, with a BUFx12f for the second half (161
# nets; the wire, not the driver, sets that slew); and each data net whose
# loads read over 280 ps at SS split half-way to its far loads (103 nets,
# up to 542.4 ps on a 265 um select net), since repair_design judges a net
# on its placement estimate and left them as routed. Hold is repaired to
# 6 ps at FF: the ECO's view read the routed block's worst hold (-28.71 ps)
# as sign-off did (-28.7 ps), and a margin of 10 ps doubled the endpoints
# to repair. After the route, cells on setup paths under 5 ps are swapped to
# a faster threshold voltage in place, and undone where hold falls under
# 4 ps at FF.
# Routing. Routes of the changed nets alone, or of every net on the kept
# guides of an incremental global route, stalled on the block of commit
# a1587a5 (3,535 violations after 64 passes; 5,989 after 10 passes, with
# the guides of an incremental route that had allowed congestion). A fresh
# global route with the flow's settings routed the repaired block without
# overflow in 9 to 20 of its extra iterations, and its detailed route began
# at the block's own first-pass count (runs/reset_build.rst). Cutting each
# slow entry net into groups of at most 30 or 50 um (650 or 468 buffers)
# kept that global route in overflow past its 30th extra iteration, and it
# then dropped the spacing rule of one net at a time.
ECO_VARIANT ?= eco
ECO_CORES ?= 10
ECO_RESULTS := $(BUILD)/results/asap7/lmx_fabric/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lmx_fabric/config.mk \
  TILE_VIEWS=$(TILE_VIEWS) FLOW_VARIANT=$(ECO_VARIANT) FLOORPLAN_DIR=$(abspath $(FLOORPLAN)) NUM_CORES=$(ECO_CORES)
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_vt.tcl flow/lmx_fabric/eco_hold.tcl \
  flow/lmx_fabric/eco_edits.tcl flow/lmx_fabric/tile_input_hold.tcl flow/lmx_fabric/tile_clock_balance.tcl flow/lmx_fabric/lmx_fabric.sdc
	$(ORFS_ECO) ECO_SOURCE=$(RESULTS) ECO_SDC=flow/lmx_fabric/lmx_fabric.sdc ECO_SPEF_FIRST=1 \
	  ECO_ESTIMATE_NEW=1 ECO_SETUP=1 ECO_SETUP_TNS=100 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6 \
	  ECO_EDITS=flow/lmx_fabric/eco_edits.tcl ECO_CLOCK_SPLIT_SLEW=62 ECO_CLOCK_SPLIT_SPAN=50 ECO_CLOCK_SPLIT_HALVES=1 \
	  ECO_SLEW_SPLIT=280 ECO_CLOCK_UPSIZE_SLEW=62 ECO_SETUP_ARGS=-skip_buffer_removal \
	  ECO_FULL_ROUTE=1 ECO_ROUTE_END_ITERATION=35 ECO_PAD_SITES=1 ECO_HOLD_EDITS=flow/lmx_fabric/eco_hold.tcl \
	  ECO_DRC_REPORT=$(BUILD)/reports/asap7/lmx_fabric/$(FLOW_VARIANT)/5_route_drc.rpt \
	  ECO_VT_IN_PLACE=1 ECO_VT_PASS=1 ECO_VT_SETUP_MARGIN=5 ECO_VT_CLOCK_SLEW=62 ECO_VT_HOLD_FLOOR=4 \
	  RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/bumps.txt $(ECO_RESULTS)/bumps.txt
	$(ORFS_ECO) do-6_report do-gds

# Hand-off views of the routed block, one corner to a session, with the M7
# bands left open in the abstract
VIEWS := $(BUILD)/views
views: $(VIEWS)/lmx_fabric.lef

$(VIEWS)/lmx_fabric.lef: $(RESULTS)/6_final.odb
	for corner in SS TT FF; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) BLOCK_RESULTS=$(RESULTS) \
	  TILE_VIEWS=$(TILE_VIEWS) openroad -no_init -threads $(CORES) -exit flow/lmx_fabric/block_views.tcl || exit 1; \
	done
	python3 flow/scripts/free_bands.py --floorplan $(FLOORPLAN)/floorplan.json \
	  $(VIEWS)/lmx_fabric.bloated.lef $@

cuts: synth
	python3 flow/scripts/count_cuts.py --floorplan $(FLOORPLAN)/floorplan.json \
	  --tile-lef $(TILE_VIEWS)/lmx_tile.lef --netlist $(RESULTS)/1_2_yosys.v

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	PICTURE_ODB=$< PICTURE_DEF=$@ openroad -no_init -exit flow/lmx_fabric/picture.tcl

# Count every placed net across the cuts, the spine's own logic included
cuts-placed: $(RESULTS)/3_place.def
	python3 flow/scripts/count_cuts.py --floorplan $(FLOORPLAN)/floorplan.json \
	  --tile-lef $(TILE_VIEWS)/lmx_tile.lef --netlist $(RESULTS)/1_2_yosys.v --def $<

# Draw the placed block
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture: $(RESULTS)/3_place.def
	LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TILE_VIEWS)/lmx_tile.lef)" \
	  DEF=$(RESULTS)/3_place.def PNG=$(BUILD)/lmx_fabric_placed.png klayout -zz -r flow/lmx_fabric/picture.py
