# Bump pads and grid checks

source $::env(FLOORPLAN_DIR)/floorplan_vars.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# List the feed points of each bump: four on each of the two M9 strips of its
# rail under its pad (flow/lmx_fabric/pdn.tcl), at rows 4 um apart across the
# pad. The pad lands on those strips over the pad's whole 16 um, so a single
# point at the centre row would leave 8 um of each strip unfed. Edges are
# compared in database units, since in microns 9.464 - 8.0 lands above a
# strip edge at 1.464.
set half [expr {round($::lmx_bump_pad / 2.0 * $dbu)}]
set pad_list [open $::env(RESULTS_DIR)/bumps.txt w]
foreach bump $::lmx_bumps {
  lassign $bump net_name x y
  set centre [expr {round($x * $dbu)}]
  set strips 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      if {[$box xMin] < $centre - $half || [$box xMax] > $centre + $half} {
        continue
      }
      foreach row {-6.0 -2.0 2.0 6.0} {
        puts $pad_list "$net_name M9 [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.3f [expr {$y + $row}]]"
      }
      incr strips
    }
  }
  if {$strips != 2} {
    error "grid: $strips M9 strips of $net_name under the bump at ($x $y), where 2 are drawn"
  }
}
close $pad_list
puts "grid: [llength $::lmx_bumps] bumps on two M9 strips each, four feed points a strip in bumps.txt"

# Check that the tiles and taps reach the grid; other cells are not placed yet
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
puts "grid: check_power_grid passed on VDD and VSS"

# Collect the straps of one net on one layer as rectangles
proc net_straps {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# Fail on any VDD strap that touches a VSS strap on the same layer
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set shorts 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set power [lsort -integer -index 0 [net_straps $vdd $layer]]
  set ground [lsort -integer -index 0 [net_straps $vss $layer]]
  foreach a $power {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $ground {
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1} {
        break
      }
      if {$bx1 >= $ax0 && $by0 <= $ay1 && $by1 >= $ay0} {
        puts "grid: VDD and VSS touch on [$layer getName] at ([expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}])"
        incr shorts
      }
    }
  }
}
if {$shorts > 0} {
  error "grid: $shorts places where VDD and VSS straps touch"
}
puts "grid: no VDD strap touches a VSS strap"
