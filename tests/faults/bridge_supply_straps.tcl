# Bridged supply straps
#
# Usage: FLOORPLAN_DIR=build/lmx_fabric/floorplan_base openroad -no_splash -exit tests/faults/bridge_supply_straps.tcl

# Deliberate fault: bridge a VSS strap to its VDD neighbour on M9
read_db build/lmx_fabric/results/asap7/lmx_fabric/base/2_4_floorplan_pdn.odb
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set vdd_boxes {}
set vss_boxes {}
foreach {name var} {VDD vdd_boxes VSS vss_boxes} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend $var [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lassign [lindex [lsort -integer -index 0 $vss_boxes] 0] sx0 sy0 sx1 sy1
set nearest {}
foreach box $vdd_boxes {
  if {[lindex $box 0] > $sx1} { set nearest $box; break }
}
lassign $nearest vx0 vy0 vx1 vy1
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire $m9 $sx0 $sy0 [expr {$vx0 + 100}] [expr {$sy0 + 2000}] STRIPE
puts "fault: VSS box from $sx0 to [expr {$vx0 + 100}] on M9"
file mkdir build/faults
set ::env(RESULTS_DIR) build/faults
source flow/lmx_fabric/bumps.tcl
