# Prosperon-LMX fabric build

FLOW_HOME ?= /opt/orfs/flow
TILE_CONFIG := flow/lmx_tile/config.mk
TILE_RESULTS := build/lmx_tile/results/asap7/lmx_tile/base
TILE_ECO := build/lmx_tile/results/asap7/lmx_tile/eco
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG)

.PHONY: all test ci model reset-check tile-synth tile-floorplan tile-place tile-image \
        tile-finish tile-eco check-floorplan fabric-synth fabric-floorplan fabric-place fabric-grt \
        fabric-cuts signoff-function virus-activity toggle-share scan-shift signoff clean

all: tile-place fabric-place

# Reference model tests
model test:
	python3 -m pytest -q tests

# Four-state reset check
reset-check:
	bash tests/reset_check/run.sh

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Tile
tile-synth:
	$(TILE_ORFS) NUM_CORES=8 synth

tile-floorplan:
	$(TILE_ORFS) NUM_CORES=8 floorplan

tile-place:
	$(TILE_ORFS) NUM_CORES=8 place

tile-finish:
	$(TILE_ORFS) NUM_CORES=8 finish

# Repair the routed tile and route it again, then report and stream it.
# The thread count is pinned so that the run repeats.
tile-eco: $(TILE_ECO)/6_final.gds

# Hold repair keeps 5 ps, which flat timing of the block takes from the tile.
# The extraction is read before the constraints, so that the port budgets'
# reference register is chosen on extracted timing, as sign-off chooses it.
$(TILE_ECO)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb flow/scripts/eco.tcl flow/lmx_tile/lmx_tile.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco NUM_CORES=5 ECO_SOURCE=$(TILE_RESULTS) ECO_SDC=flow/lmx_tile/lmx_tile.sdc \
	  ECO_SPEF_FIRST=1 ECO_HOLD_MARGIN=5 \
	  RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $@

$(TILE_ECO)/6_final.gds: $(TILE_ECO)/6_1_fill.odb
	cp $(TILE_ECO)/6_1_fill.sdc $(TILE_ECO)/6_final.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco NUM_CORES=5 do-6_report do-gds

$(TILE_RESULTS)/6_final.odb:
	$(TILE_ORFS) NUM_CORES=8 finish

$(TILE_RESULTS)/3_place.odb.def: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) $(TILE_RESULTS)/3_place.odb.def

tile-image: $(TILE_RESULTS)/3_place.odb.def
	klayout -zz -rd layout=$< -rd png=build/lmx_tile/lmx_tile_placed.png -r flow/scripts/layout_image.py

check-floorplan: tile-place
	openroad -python -no_splash -exit flow/scripts/check_floorplan.py \
	  --config $(TILE_CONFIG) $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/3_place.odb

# Block top
fabric-synth fabric-floorplan fabric-place fabric-grt fabric-cuts:
	$(MAKE) --no-print-directory -f flow/lmx_fabric/Makefile $(patsubst fabric-%,%,$@)

# Virus activity file
ACTIVITY_VCD := build/activity/lmx_fabric_virus.vcd
$(ACTIVITY_VCD): designs/lmx_fabric.json $(wildcard rtl/*.sv tb/*.sv tests/activity/* tests/cases/*.hex) scripts/virus_activity.sh
	bash scripts/virus_activity.sh

virus-activity: $(ACTIVITY_VCD)

# Toggle share of the virus run, rank by rank
toggle-share: $(ACTIVITY_VCD)
	python3 scripts/toggle_share.py $(ACTIVITY_VCD) --csv build/activity/toggle_share.csv

# Scan shift through every chain of the tile and the block netlists
scan-shift:
	bash tests/scan_shift/run.sh tile
	bash tests/scan_shift/run.sh fabric

# Scan chain descriptions of the tile and the block, with the chain and
# clock gate checks. The block's chains run through the tile's description.
.PHONY: scan-chains check-views
SCAN_CHAINS ?= build/scan_chains
SCAN_TILE_DB ?= $(TILE_ECO)/6_final.odb
SCAN_BLOCK_DB ?= build/lmx_fabric/results/asap7/lmx_fabric/eco/6_final.odb
scan-chains: $(SCAN_CHAINS)/lmx_fabric_scan_chains.json

$(SCAN_CHAINS)/lmx_tile_scan_chains.json: $(SCAN_TILE_DB) flow/scripts/scan_chains.py
	openroad -python -no_splash -threads 1 -exit flow/scripts/scan_chains.py --level tile \
	  --db $(SCAN_TILE_DB) --out $@

SCAN_TILE_CHAINS ?= $(SCAN_CHAINS)/lmx_tile_scan_chains.json
$(SCAN_CHAINS)/lmx_fabric_scan_chains.json: $(SCAN_BLOCK_DB) $(SCAN_TILE_CHAINS) flow/scripts/scan_chains.py
	openroad -python -no_splash -threads 1 -exit flow/scripts/scan_chains.py --level block \
	  --db $(SCAN_BLOCK_DB) --tile-chains $(SCAN_TILE_CHAINS) --out $@

# Hand-off views of both levels, from the signed-off databases. The
# databases are never built here, since a missing one means that the flow
# has not reached sign-off. The Liberty models are written one corner to a
# session, from the flow's own constraints with their driving cells taken
# out. set_drive 0 leaves a driving cell in place, and the one on the clock
# port lands in every arc of the model.
VIEWS ?= build/views
VIEWS_TILE_RESULTS ?= $(TILE_ECO)
VIEWS_BLOCK_RESULTS ?= build/lmx_fabric/results/asap7/lmx_fabric/eco
VIEWS_BLOCK_FLOORPLAN ?= build/lmx_fabric/floorplan_base
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
VIEWS_TILE := $(VIEWS)/lmx_tile
VIEWS_BLOCK := $(VIEWS)/lmx_fabric

.PHONY: views views-tile views-block
views: views-tile views-block

views-tile:
	@for file in 6_final.odb 6_final.sdc 6_final.spef 6_final.gds; do \
	  test -f $(VIEWS_TILE_RESULTS)/$$file || { echo "views: no $(VIEWS_TILE_RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_TILE)
	mkdir -p $(VIEWS_TILE) $(VIEWS)/work
	grep -v '^set_driving_cell ' $(VIEWS_TILE_RESULTS)/6_final.sdc >$(VIEWS)/work/lmx_tile_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_TILE) TILE_STAGE=6_final \
	  TILE_RESULTS=$(VIEWS_TILE_RESULTS) VIEW_SDC=$(VIEWS)/work/lmx_tile_model.sdc \
	  $(VIEWS_OPENROAD) flow/lmx_fabric/tile_views.tcl || exit 1; \
	done
	files=1; for mode in $(VIEWS_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=lmx_tile VIEW_MODE=$$mode VIEW_RESULTS=$(VIEWS_TILE_RESULTS) \
	  VIEW_DIR=$(VIEWS_TILE) VIEW_SDC=flow/lmx_tile/lmx_tile.sdc VIEW_FILES=$$files \
	  $(VIEWS_OPENROAD) flow/scripts/handoff_views.tcl || exit 1; \
	  files=0; \
	done
	cp $(VIEWS_TILE_RESULTS)/6_final.gds $(VIEWS_TILE)/lmx_tile.gds
	$(MAKE) --no-print-directory $(VIEWS_TILE)/lmx_tile_scan_chains.json SCAN_CHAINS=$(VIEWS_TILE) \
	  SCAN_TILE_DB=$(VIEWS_TILE_RESULTS)/6_final.odb

# The block's abstract comes from the block flow's own views step, which
# reopens the M7 bands. Its timing model reads the tile's hand-off model.
views-block: views-tile
	@for file in 6_final.odb 6_final.sdc 6_final.spef 6_final.gds bumps.txt; do \
	  test -f $(VIEWS_BLOCK_RESULTS)/$$file || { echo "views: no $(VIEWS_BLOCK_RESULTS)/$$file"; exit 1; }; \
	done
	test -f $(VIEWS_BLOCK_FLOORPLAN)/floorplan.json
	rm -rf $(VIEWS_BLOCK)
	mkdir -p $(VIEWS_BLOCK) $(VIEWS)/work
	grep -v '^set_driving_cell ' $(VIEWS_BLOCK_RESULTS)/6_final.sdc >$(VIEWS)/work/lmx_fabric_model.sdc
	VIEW_SDC=$(VIEWS)/work/lmx_fabric_model.sdc VIEW_EXTRAS=0 $(MAKE) --no-print-directory \
	  -f flow/lmx_fabric/Makefile views VIEWS=$(VIEWS_BLOCK) RESULTS=$(VIEWS_BLOCK_RESULTS) \
	  FLOORPLAN=$(VIEWS_BLOCK_FLOORPLAN) TILE_VIEWS=$(VIEWS_TILE) CORES=2
	rm -f $(VIEWS_BLOCK)/lmx_fabric.bloated.lef
	files=1; for mode in $(VIEWS_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=lmx_fabric VIEW_MODE=$$mode VIEW_RESULTS=$(VIEWS_BLOCK_RESULTS) \
	  VIEW_DIR=$(VIEWS_BLOCK) VIEW_SDC=flow/lmx_fabric/lmx_fabric.sdc VIEW_FILES=$$files \
	  TILE_LIB=$(VIEWS_TILE)/lmx_tile_SS.lib $(VIEWS_OPENROAD) flow/scripts/handoff_views.tcl || exit 1; \
	  files=0; \
	done
	cp $(VIEWS_BLOCK_RESULTS)/6_final.gds $(VIEWS_BLOCK)/lmx_fabric.gds
	python3 flow/scripts/bump_map.py --floorplan $(VIEWS_BLOCK_FLOORPLAN)/floorplan.json \
	  --feed-points $(VIEWS_BLOCK_RESULTS)/bumps.txt --out $(VIEWS_BLOCK)/lmx_fabric_bumps.txt
	$(MAKE) --no-print-directory $(VIEWS_BLOCK)/lmx_fabric_scan_chains.json SCAN_CHAINS=$(VIEWS_BLOCK) \
	  SCAN_BLOCK_DB=$(VIEWS_BLOCK_RESULTS)/6_final.odb SCAN_TILE_CHAINS=$(VIEWS_TILE)/lmx_tile_scan_chains.json

# Agreement of the hand-off views of each level, then the same check on a
# copy of the first level's views with one pin taken out, which must fail
VIEWS_LEVELS ?= lmx_tile lmx_fabric
CHECK_VIEWS_OPTIONS := --kit-libs $(FLOW_HOME)/platforms/asap7/lib/NLDM --corners $(VIEWS_CORNERS) \
  --modes $(VIEWS_MODES)
check-views:
	$(if $(filter lmx_tile,$(VIEWS_LEVELS)),python3 flow/scripts/check_views.py $(VIEWS_TILE) \
	  --design lmx_tile --without bumps $(CHECK_VIEWS_OPTIONS))
	$(if $(filter lmx_fabric,$(VIEWS_LEVELS)),python3 flow/scripts/check_views.py $(VIEWS_BLOCK) \
	  --design lmx_fabric --bands $(VIEWS_BLOCK_FLOORPLAN)/floorplan.json $(CHECK_VIEWS_OPTIONS))
	mkdir -p $(VIEWS)/work
	HANDOFF_VIEWS=$(VIEWS)/$(firstword $(VIEWS_LEVELS)) python3 -m pytest -q --basetemp=$(VIEWS)/work/pytest \
	  tests/test_check_views.py

# Timing table of the sign-off runs and the flat timing logs. A missing
# report, item or log fails, so name the levels that have run so far.
.PHONY: timing-table
TIMING_TABLE_LEVELS ?= tile block flat
timing-table:
	mkdir -p build
	python3 scripts/timing_table.py --levels $(TIMING_TABLE_LEVELS) --out build/timing_table.rst

# Both levels from a clean checkout to GDS, signoff on each, and the
# project's own checks
signoff:
	bash scripts/signoff_all.sh

# Function checks of both levels
signoff-function:
	signoff run signoff/lmx_fabric.toml --only lock,design,bench --out build/signoff/function_fabric
	signoff run signoff/lmx_tile.toml --only lock,design --out build/signoff/function_tile

clean:
	rm -rf build/lmx_tile build/lmx_fabric build/ci build/signoff build/activity
