# Tile implementation settings

export DESIGN_NAME = lmx_tile
export DESIGN_NICKNAME = lmx_tile
export WORK_HOME = build/lmx_tile
export FLOW_VARIANT = base

include flow/scripts/asap7.mk

# Synthesis
export VERILOG_FILES = rtl/lmx_pkg.sv \
                       rtl/lmx_clock_gate.sv \
                       rtl/lmx_lane.sv \
                       rtl/lmx_parity_check.sv \
                       rtl/lmx_switch.sv \
                       rtl/lmx_clos_network.sv \
                       rtl/lmx_delay_line.sv \
                       rtl/lmx_tile.sv
export SDC_FILE = flow/lmx_tile/lmx_tile.sdc

# The clock tree hook reads the SDC again, and the flow has cleared SDC_FILE by then
export TILE_SDC = $(SDC_FILE)

# Give ABC the functional period, since the SDC also holds the 10 ns shift clock
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan. The die, the rows and the pins come from the floorplan generator,
# and every plain flop is swapped for its scan twin before placement.
export DIE_AREA := $(shell python3 flow/scripts/tile_floorplan.py die)
export CORE_AREA := $(shell python3 flow/scripts/tile_floorplan.py core)
export FOOTPRINT_TCL = flow/lmx_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/lmx_tile/floorplan.tcl
export PDN_TCL = flow/lmx_tile/pdn.tcl
export POST_PDN_TCL = flow/lmx_tile/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = flow/lmx_tile/place.tcl
export POST_DETAIL_PLACE_TCL = flow/lmx_tile/detail_place.tcl

# Clock tree. Repair keeps 10 ps of setup margin, since a rebuild on four
# threads ended 0.8 ps short on one port register.
export SETUP_SLACK_MARGIN = 10
export POST_CTS_TCL = flow/lmx_tile/cts.tcl

# Cluster the tree's sinks by 12 within 20 um. With the defaults (20 sinks
# within 50 um) one leaf buffer of the ungated registers took 91 ps at FF,
# the registers spanned 230 to 303 ps at SS on placement parasitics, and hold
# repair stopped at -19.6 ps on a scan input. With these, 257 to 297 ps and
# hold repaired to +4.8 ps (trial ctsB on the placement of commit 37ac38b).
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
