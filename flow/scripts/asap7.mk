# ASAP7 settings shared by the tile and the block top

export PLATFORM = asap7
export NUM_CORES = 4

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Keep ABC's default script. The fabric is multiplexers and registers with few
# logic levels, and its area, not its logic depth, sets the tile size.
export ABC_AREA = 0

# Keep DFFHQx4 out, because it has no scan twin. The platform assigns
# DONT_USE_CELLS after this file, so the list is set with override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Map logic to LVT only. Timing repair may still swap a cell to SLVT where a
# path needs it, which keeps the SLVT share low.
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Corners for analysis and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN ?= 10

# Clock tree. The SDC is read again once the tree is built, so that port
# budgets count from the registers' mean clock arrival before repair.
export SKIP_CTS_REPAIR_TIMING = 1
