# Tile supply pin segments

# Split every M6 strap, and its pin shape, into segments about 10 um long.
# The block's IR analysis draws a macro's current at the middle of each pin
# shape, so a strap drawn as one shape puts the whole row's current at the
# tile's centre line. The segments abut, so the metal is unchanged.
set segment_target 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]

  # Collect the straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m6 } {
        continue
      }
      lappend straps [list $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    }
  }

  # Replace each strap with its segments
  set segments {}
  foreach strap $straps {
    lassign $strap swire box x0 y0 x1 y1 shape
    set count [expr {max(1, round(($x1 - $x0) / ($segment_target * $dbu)))}]
    set step [expr {($x1 - $x0) / $count}]
    odb::dbSBox_destroy $box
    for {set index 0} {$index < $count} {incr index} {
      set left [expr {$x0 + $index * $step}]
      set right [expr {$index == $count - 1 ? $x1 : $x0 + ($index + 1) * $step}]
      odb::dbSBox_create $swire $m6 $left $y0 $right $y1 $shape
      lappend segments [list $left $y0 $right $y1]
    }
  }

  # Draw one pin shape for each segment
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach segment $segments {
    lassign $segment left bottom right top
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m6 $left $bottom $right $top
    $bpin setPlacementStatus FIRM
  }
  puts "post_pdn: $net_name [llength $straps] M6 straps in [llength $segments] pin segments"
}
