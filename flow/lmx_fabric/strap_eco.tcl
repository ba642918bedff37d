# Block strap ECO: local M7 straps over the spine on a routed block
#
# The top's worst static drop lay in the spine under u_tile_3, where its cells
# reach a via stack only where an M7 strap of their net crosses their rail,
# every 9.984 um. A second strap of each net in each band period, 5.4 um from
# the net's own strap in the other net's third, with the same via stacks down
# to the M2 rails and vias up to M8, took the flow-side estimate of the
# re-placed block from 1.71% to 1.51% on VDD and from 1.69% to 1.44% on VSS
# over x = 250 to 360 um (runs/lmx_fabric/ir_straps.rst). The grid step draws
# these straps before routing since commit e34cd42; this stage draws them on a
# block routed without them, and the detailed router then moves the signal
# wires that they meet.
#
# STRAP_ECO_SOURCE: the results folder of the routed block (6_final.odb).
# STRAP_ECO_RANGES: x ranges in um, "low high low high ...", over which the
# straps are drawn.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STRAP_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m7_width [expr {round(0.544 * $dbu)}]
set ranges $::env(STRAP_ECO_RANGES)
if {[llength $ranges] % 2 || ![llength $ranges]} {
  error "strap_eco: STRAP_ECO_RANGES must hold pairs of x values, not '$ranges'"
}
proc ::in_ranges {x ranges} {
  foreach {low high} $ranges {
    if {$x >= $low && $x <= $high} {
      return 1
    }
  }
  return 0
}

# The spine's top edge: the lowest tile's bottom
set spine_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmx_tile"} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
# The straps reach 1.6 um into the tile row, over the M8 strap that crosses
# the spine's top edge, where the own straps have their next M7 to M8 vias
set strap_top [expr {$spine_top + round(1.6 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  # The net's own grid straps (full-height M7 of the strap width)
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] < $spine_top
          && [$box xMax] - [$box xMin] == $m7_width} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin]]
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![llength $straps]} {
    error "strap_eco: no M7 strap of $net_name over the spine"
  }
  # The vias of the first strap below strap_top, without the tile pin vias,
  # as offsets from the strap's centre line
  lassign [lindex $straps 0] x0 x1
  set centre [expr {($x0 + $x1) / 2}]
  set pattern {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [string match via6_7_544_288* [$via getName]]} {
        continue
      }
      lassign [$box getViaXY] vx vy
      if {abs($vx - $centre) < $m7_width && $vy < $strap_top} {
        lappend pattern [list $via [expr {$vx - $centre}] $vy]
      }
    }
  }
  puts "strap_eco: $net_name [llength $straps] straps, [llength $pattern] vias under the first at x = [expr {$centre / double($dbu)}] um"
  # Every M7 supply strap already drawn, of either net
  set taken {}
  foreach other_name {VDD VSS} {
    foreach swire [[$block findNet $other_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] < $spine_top} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set shift [expr {round(($net_name eq "VDD" ? 5.4 : -5.4) * $dbu)}]
  set added 0
  set skipped 0
  set vias 0
  foreach strap $straps {
    lassign $strap left right bottom
    set x [expr {($left + $right) / 2 + $shift}]
    if {![::in_ranges [expr {$x / double($dbu)}] $ranges]} {
      continue
    }
    # A block whose grid step drew the straps already has them: no strap
    # goes within a strap width and 0.1 um of another
    set clear 1
    foreach other $taken {
      if {abs($other - $x) < $m7_width + round(0.1 * $dbu)} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr skipped
      continue
    }
    odb::dbSBox_create $wire $m7 [expr {$x - $m7_width / 2}] $bottom [expr {$x + $m7_width / 2}] $strap_top STRIPE
    foreach item $pattern {
      lassign $item via dx vy
      odb::dbSBox_create $wire $via [expr {$x + $dx}] $vy STRIPE
      incr vias
    }
    incr added
  }
  puts "strap_eco: $net_name $added straps and $vias vias added, $skipped places already taken"
}

# Route: the router moves the signal wires that meet the new shapes
source flow/scripts/eco_route.tcl
if {[::eco_detailed_route 4]} {
  error $::route_error
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "strap_eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
