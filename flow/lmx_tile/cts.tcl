# Tile clock tree hook

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(TILE_SDC)

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
