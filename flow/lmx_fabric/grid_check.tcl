# Block grid check: two M7 straps of each supply net in every band period

# The grid generator leaves out a strap that meets an obstruction, without a
# message. The VDD straps of the second set reached 0.12 um into the
# reserved bands and were all left out (variant trial of 2026-12-22), so the
# grid step counts what it drew before anything is placed on it. Sourced by
# flow/lmx_fabric/post_pdn.tcl, before the straps over the tiles are added;
# it can also be run alone on a grid database:
#   GRID_DB=... FLOORPLAN_DIR=... openroad -no_init -exit flow/lmx_fabric/grid_check.tcl
if {[info exists ::env(GRID_DB)]} {
  read_db $::env(GRID_DB)
}
source $::env(FLOORPLAN_DIR)/floorplan_vars.tcl
set grid_block [ord::get_db_block]
set grid_m7 [[ord::get_db_tech] findLayer M7]
set grid_expected [expr {2 * [llength $::lmx_bands]}]
set grid_failed 0
foreach grid_net {VDD VSS} {
  set grid_count 0
  foreach grid_wire [[$grid_block findNet $grid_net] getSWires] {
    foreach grid_box [$grid_wire getWires] {
      if {![$grid_box isVia] && [$grid_box getTechLayer] eq $grid_m7} {
        incr grid_count
      }
    }
  }
  puts "grid_check: $grid_net has $grid_count M7 straps, $grid_expected expected"
  if {$grid_count != $grid_expected} {
    set grid_failed 1
  }
}
if {$grid_failed} {
  error "grid_check: M7 strap count differs from two of each net per band period"
}
puts "grid_check: passed"
