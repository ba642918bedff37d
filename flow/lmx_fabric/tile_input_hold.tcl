# Tile input hold

# Put a delay cell in front of each tile input whose hold slack at the fast
# corner is under the threshold, where its setup slack at the slow corner
# exceeds the room given. Each round adds one HB1xp67 (about 10 ps at FF) to
# each such input. Hold repair resized the same cells for thousands of
# iterations at the valid inputs of u_tile_4, which sit next to their block
# pins, without a gain (trial bt and the rebuild's first global route),
# while those inputs had setup slack to spare.
proc ::tile_input_slacks {kind} {
  set slacks {}
  foreach pin [get_pins -quiet u_tile_*/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    # Leave the clock pins alone. The model gives clk a hold slack too, and
    # on the re-placed block a delay cell went in front of u_tile_2/clk,
    # which clocked that tile about 100 ps late.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# With a start value, only the inputs under it in the first round are
# mended, up to the threshold. A round that finds more inputs than the cap
# mends none: before routing, so many short inputs mean a clock imbalance,
# which the tree step and hold repair answer instead.
#
# With global-route parasitics each insert_buffer routes the changed nets
# again at once, about half a second a cell on the block (4,389 inputs took
# over 35 minutes a round). Such a step passes "global_routing": the cells
# then go in on placement parasitics, and the routes are brought up to date
# once a round. The block's flow does not pass it: on variant r9 the tool
# crashed in the hold repair that followed the mending in that mode
# (runs/lmx_fabric/replace.rst), so the block keeps the slower mode that its
# re-placed run went through.
#
# A step that passes "odb" inserts the cells by database edits: each cell
# goes in at the tile pin, moved just outside the tile, and the timer, the
# parasitics and the incremental global route take the changes up at the
# next round's slack query, as one batch. No estimate mode is switched, which
# is what the crashed run did; the legaliser of the calling step places the
# cells. The post-route hook of the global route step uses it, where the
# re-placed block's run inserted 7,935 cells in 67 minutes.
proc ::insert_delay_cell_odb {pin_name master name net_name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "insert_delay_cell_odb: $pin_name has no net"
  }
  # The pin's shape centre, moved out of its tile by half a micron
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tile [[$iterm getInst] getBBox]
  set step [expr {[$block getDbUnitsPerMicron] / 2}]
  set gaps [list [expr {$x - [$tile xMin]}] [expr {[$tile xMax] - $x}] \
    [expr {$y - [$tile yMin]}] [expr {[$tile yMax] - $y}]]
  set side [lindex [lsort -integer -indices $gaps] 0]
  switch $side {
    0 { set x [expr {[$tile xMin] - $step}] }
    1 { set x [expr {[$tile xMax] + $step}] }
    2 { set y [expr {[$tile yMin] - $step}] }
    3 { set y [expr {[$tile yMax] + $step}] }
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "insert_delay_cell_odb: could not create $name"
  }
  set new_net [odb::dbNet_create $block $net_name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
}

proc ::mend_tile_input_hold {stage threshold room rounds {start ""} {cap 200} {estimate ""}} {
  set added 0
  set count 0
  set chosen {}
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate eq "global_routing"} {
      estimate_parasitics -global_routing
    }
    constraints_for_corner [lindex $::env(CORNERS) 0] $::env(FABRIC_SDC)
    set setup [::tile_input_slacks max]
    constraints_for_corner [lindex $::env(CORNERS) end] $::env(FABRIC_SDC)
    set short {}
    dict for {pin slack} [::tile_input_slacks min] {
      if {$start ne "" && $round == 0 && $slack < $start} {
        dict set chosen $pin 1
      }
      if {$start ne "" && ![dict exists $chosen $pin]} {
        continue
      }
      if {$slack < $threshold && [dict exists $setup $pin] && [dict get $setup $pin] > $room} {
        lappend short $pin
      }
    }
    puts "$stage: round $round, [llength $short] tile inputs under $threshold ps of hold with over $room ps of setup"
    if {![llength $short]} {
      break
    }
    if {[llength $short] > $cap} {
      puts "$stage: more than $cap such inputs, none mended"
      break
    }
    if {$estimate eq "global_routing"} {
      estimate_parasitics -placement
    }
    foreach pin $short {
      # Names stay unique across the steps that call this
      while {[[ord::get_db_block] findInst hold_delay_$added] ne "NULL"} {
        incr added
      }
      if {$estimate eq "odb"} {
        ::insert_delay_cell_odb $pin [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] \
          hold_delay_$added hold_delay_net_$added
      } else {
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
          -buffer_name hold_delay_$added -net_name hold_delay_net_$added
      }
      incr added
      incr count
    }
  }
  if {$estimate eq "global_routing"} {
    estimate_parasitics -global_routing
  }
  if {$estimate eq "odb" && $count > 0} {
    global_connect
  }
  puts "$stage: $count delay cells at tile inputs"
}
