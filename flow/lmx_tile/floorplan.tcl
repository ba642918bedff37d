# Tile floorplan hook

# Swap plain flops for scan flops
source flow/scripts/scan_swap.tcl
