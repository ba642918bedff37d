# Block pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_depth 0.384
suppress_message PPL 70

# Find the tile pins on a net, with their layer and centre in microns
proc tile_pins {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "lmx_tile"} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        set y [expr {($origin_y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        lappend found [list [[$box getTechLayer] getName] $x $y $width [$inst getName]]
      }
    }
  }
  return $found
}

# Stage and memory pins go over or under the tile pin they feed
set west_pins {}
set centre_pins {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "clk"} {
    continue
  }
  if {![string match st_* $name] && ![string match mem_* $name]} {
    lappend west_pins $name
    continue
  }
  set pins [tile_pins [$bterm getNet]]
  if {[llength $pins] == 0} {
    lappend centre_pins $name
    continue
  }

  # A valid input feeds all eight tiles: take the copy nearest the centre
  set best [lindex $pins 0]
  foreach pin $pins {
    if {abs([lindex $pin 1] - $centre_x) < abs([lindex $best 1] - $centre_x)} {
      set best $pin
    }
  }
  lassign $best layer x y width
  if {[string match st_* $name]} {
    set y_edge 0
  } else {
    set y_edge $::lmx_die_height
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y_edge] \
    -pin_size [list $width $pin_depth] -force_to_die_boundary
  incr placed
}
puts "pins: placed $placed stage and memory pins over their tile pins"

# Put clk under the channel between tiles 3 and 4
set west_tile [$block findInst u_tile_3]
set east_tile [$block findInst u_tile_4]
set channel_x [expr {([[$west_tile getBBox] xMax] + [[$east_tile getBBox] xMin]) / 2.0 / $dbu}]
set m5_pitch 0.048
set m5_offset 0.012
set clk_x [expr {$m5_offset + round(($channel_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.072 0.768} -force_to_die_boundary
puts "pins: clk at x = [format %.3f $clk_x] um"

# Put spine outputs such as st_slot beside clk
set x [expr {$clk_x + 8 * $m5_pitch}]
foreach name [lsort -dictionary $centre_pins] {
  if {[string match st_* $name]} {
    set y_edge 0
  } else {
    set y_edge $::lmx_die_height
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y_edge] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  set x [expr {$x + 4 * $m5_pitch}]
}
puts "pins: placed [llength $centre_pins] spine pins beside clk: $centre_pins"

# Line up ring, reset and scan pins on the west edge of the spine
proc west_rank {name} {
  foreach {pattern rank} {ring_clk 0 ring_rst_n 1 ring_in_frame 2 ring_in_data* 3 ring_out_frame 4 ring_out_data* 5 rst_n 6 scan_enable 7 scan_in* 8 scan_out* 9} {
    if {[string match $pattern $name]} {
      return $rank
    }
  }
  return 10
}
proc west_order {a b} {
  set rank [expr {[west_rank $a] - [west_rank $b]}]
  if {$rank != 0} {
    return $rank
  }
  regexp {\[(\d+)\]} $a -> index_a
  regexp {\[(\d+)\]} $b -> index_b
  if {[info exists index_a] && [info exists index_b]} {
    return [expr {$index_a - $index_b}]
  }
  return [string compare $a $b]
}
set west_pins [lsort -command west_order $west_pins]
set m4_pitch 0.048
set m4_offset 0.012
set step [expr {8 * $m4_pitch}]
set y [expr {$m4_offset + 4 * $step}]
if {$y + [llength $west_pins] * $step > $::lmx_spine_top} {
  error "pins: [llength $west_pins] west pins do not fit beside the spine"
}
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y + $step}]
}
puts "pins: placed [llength $west_pins] ring, reset and scan pins on the west edge"
