# Block grid step hook: M7 straps over the tiles, then the bump feed points

source flow/lmx_fabric/grid_check.tcl
source flow/lmx_fabric/tile_straps.tcl
source flow/lmx_fabric/bumps.tcl
