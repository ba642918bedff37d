# M7 straps over the tiles' pin centre lines

# Sourced after the grid generator (flow/lmx_fabric/post_pdn.tcl) and by the
# grid ECO. The flow sources hooks inside a procedure, so what the procedures
# below share is global.
source $::env(FLOORPLAN_DIR)/floorplan_vars.tcl
set ::lmx_strap_block [ord::get_db_block]
set block $::lmx_strap_block
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# The IR analysis draws each tile pin's current at the middle of its M6
# strap, and 3.8 um of that 0.288 um strap cost 9 mV, so each net gets an
# M7 strap next to that line wherever the reserved bands allow. A strap
# runs over the tile rows alone, where the top has no M7 signal wire, and
# is kept only where it shortens the feed by a quarter. On the routed block
# of commit 61d2aae, these straps with the grid's 3x7 V6 arrays on the tile
# pins took the drop from 3.41% to 2.59% (signoff --only ir on a copy).
set ::lmx_m7_width 0.544
set m7_width $::lmx_m7_width

proc ::strap_legal {x taken} {
  set half [expr {$::lmx_m7_width / 2}]
  foreach band $::lmx_bands {
    lassign $band low high
    if {$x - $half < $high + 0.064 && $x + $half > $low - 0.064} {
      return 0
    }
  }
  foreach strap $taken {
    if {abs($x - [lindex $strap 1]) < $::lmx_m7_width + 0.1} {
      return 0
    }
  }
  return 1
}

proc ::feed_length {centre net taken} {
  set west 99.0
  set east 99.0
  foreach strap $taken {
    lassign $strap strap_net x
    if {$strap_net ne $net} {
      continue
    }
    if {$x <= $centre} {
      set west [expr {min($west, $centre - $x)}]
    } else {
      set east [expr {min($east, $x - $centre)}]
    }
  }
  if {$west < 0.05 || $east < 0.05} {
    return 0.0
  }
  return [expr {1.0 / (1.0 / $west + 1.0 / $east)}]
}

# Collect the M7 straps that the grid already has
set taken {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend taken [list $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      }
    }
  }
}
puts "tile_straps: [llength $taken] M7 straps in the grid"

# Find the via arrays that the grid generator made for M6 pins and M8 straps
proc ::grid_via {prefix} {
  set found ""
  set cuts 0
  foreach via [$::lmx_strap_block getVias] {
    if {[string match $prefix* [$via getName]]} {
      set params [$via getViaParams]
      set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      if {$count > $cuts} {
        set found $via
        set cuts $count
      }
    }
  }
  if {$found eq ""} {
    error "tile_straps: no via $prefix* in the database"
  }
  return $found
}
set pin_via [grid_via via6_7_544_288_]
set strap_via [grid_via via7_8_544_]
puts "tile_straps: vias [$pin_via getName] and [$strap_via getName]"

# Choose the straps of each tile, up to two rounds of one a net
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lmx_tile"} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set chosen {}
  for {set round 0} {$round < 2} {incr round} {
    foreach net_name {VDD VSS} {
      set now [feed_length $centre $net_name $taken]
      set best {}
      set gain 0.0
      for {set step -300} {$step <= 300} {incr step} {
        set x [expr {$centre + $step * 0.016}]
        set x [expr {round(($x - $m7_width / 2) / 0.032) * 0.032 + $m7_width / 2}]
        if {![strap_legal $x $taken]} {
          continue
        }
        set shorter [expr {$now - [feed_length $centre $net_name [concat $taken [list [list $net_name $x]]]]}]
        if {$shorter > $gain + 1e-9} {
          set best $x
          set gain $shorter
        }
      }
      if {$best ne "" && $gain > 0.25 * $now} {
        lappend taken [list $net_name $best]
        lappend chosen [list $net_name $best]
      }
    }
  }

  # Draw each strap with its vias to the tile's M6 pins and to M8
  foreach strap $chosen {
    lassign $strap net_name x
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set left [expr {round(($x - $m7_width / 2) * $dbu)}]
    set right [expr {round(($x + $m7_width / 2) * $dbu)}]
    set centre_x [expr {($left + $right) / 2}]
    odb::dbSBox_create $wire $m7 $left [$box yMin] $right [$box yMax] STRIPE
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m6} {
            continue
          }
          set y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
          odb::dbSBox_create $wire $pin_via $centre_x $y STRIPE
          incr pins
        }
      }
    }
    set straps 0
    foreach other [$net getSWires] {
      foreach shape [$other getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m8} {
          continue
        }
        if {[$shape xMin] > $left || [$shape xMax] < $right} {
          continue
        }
        if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        odb::dbSBox_create $wire $strap_via $centre_x [expr {([$shape yMin] + [$shape yMax]) / 2}] STRIPE
        incr straps
      }
    }
    puts "tile_straps: [$inst getName] $net_name at [format %.3f $x] um, $pins pin vias, $straps M8 vias"
    if {$pins == 0 || $straps == 0} {
      error "tile_straps: the $net_name strap over [$inst getName] reaches no pin or no M8 strap"
    }
    incr added
  }
}
puts "tile_straps: $added straps added"
