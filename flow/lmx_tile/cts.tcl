# Tile clock tree hook

# Free the hold buffers (HB1xp67 to HB4xp67) for hold repair. The platform's
# xp pattern bars them, and plain buffers took four times as many cells,
# which crowded the pin edges.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# Bring the early leaf clock nets up to the tile's mean
source flow/scripts/reference_register.tcl
constraints_for_corner [lindex $::env(CORNERS) 0] $::env(TILE_SDC)
estimate_parasitics -placement
source flow/lmx_tile/clock_balance.tcl
balance_leaf_clocks 4

# Repair setup, then hold, each with the port budgets counted from the
# register that sign-off chooses at its corner
constraints_for_corner [lindex $::env(CORNERS) 0] $::env(TILE_SDC)
repair_timing_helper -setup
constraints_for_corner [lindex $::env(CORNERS) end] $::env(TILE_SDC)
repair_timing_helper -hold

# Legalise
detailed_placement
check_placement -verbose
