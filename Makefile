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
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-place:
	$(TILE_ORFS) place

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
SCAN_BLOCK_DB ?= build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb
scan-chains: $(SCAN_CHAINS)/lmx_fabric_scan_chains.json

$(SCAN_CHAINS)/lmx_tile_scan_chains.json: $(SCAN_TILE_DB) flow/scripts/scan_chains.py
	openroad -python -no_splash -threads 1 -exit flow/scripts/scan_chains.py --level tile \
	  --db $(SCAN_TILE_DB) --out $@

$(SCAN_CHAINS)/lmx_fabric_scan_chains.json: $(SCAN_BLOCK_DB) $(SCAN_CHAINS)/lmx_tile_scan_chains.json \
    flow/scripts/scan_chains.py
	openroad -python -no_splash -threads 1 -exit flow/scripts/scan_chains.py --level block \
	  --db $(SCAN_BLOCK_DB) --tile-chains $(SCAN_CHAINS)/lmx_tile_scan_chains.json --out $@

# Agreement of the hand-off views. A view that a level does not have is
# named in VIEWS_WITHOUT (the tile has no bump map).
VIEWS_DIR ?= build/lmx_fabric/views
VIEWS_DESIGN ?= lmx_fabric
VIEWS_WITHOUT ?=
check-views:
	python3 flow/scripts/check_views.py $(VIEWS_DIR) --design $(VIEWS_DESIGN) \
	  --kit-libs $(FLOW_HOME)/platforms/asap7/lib/NLDM $(if $(strip $(VIEWS_WITHOUT)),--without $(VIEWS_WITHOUT))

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
