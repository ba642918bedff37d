# Tile pins

# Write the pin plan and place every port by it
set pin_plan $::env(OBJECTS_DIR)/tile_pins.tcl
exec $::env(PYTHON_EXE) flow/scripts/tile_floorplan.py pins $pin_plan >@ stdout
source $pin_plan

# Stop on a port that the plan left out
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 921 "tile pins: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}
