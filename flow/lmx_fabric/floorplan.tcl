# Block floorplan

source $::env(FLOORPLAN_DIR)/floorplan_vars.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the tiles west to east
foreach tile $::lmx_tiles {
  lassign $tile name x y
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no instance $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}
puts "floorplan: placed [llength $::lmx_tiles] tiles"

# Reserve the chip's M7 bands over the whole height
set m7 [[ord::get_db_tech] findLayer M7]
set top [expr {round($::lmx_die_height * $dbu)}]
foreach band $::lmx_bands {
  lassign $band west east
  odb::dbObstruction_create $block $m7 [expr {round($west * $dbu)}] 0 [expr {round($east * $dbu)}] $top
}
puts "floorplan: reserved [llength $::lmx_bands] M7 bands"

source [file join [file dirname [info script]] pins.tcl]
