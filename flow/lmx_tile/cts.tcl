# Tile clock tree hook

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(TILE_SDC)

# Free the hold buffers (HB1xp67 to HB4xp67) for hold repair. The platform's
# xp pattern bars them, and plain buffers took four times as many cells,
# which crowded the pin edges.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
