# Tile placement hook

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl
