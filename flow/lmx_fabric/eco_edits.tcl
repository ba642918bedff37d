# Block ECO edits before the repairs: port buffers, and tile clock pins

# Setup repair after global routing removes port buffers (its UnbufferMove):
# on the re-placed block 8 memory response inputs reached a tile pin with
# nothing between, and sign-off's electrical check failed on them
# (runs/lmx_fabric/signoff.rst). Put a BUFx2 back on each such port before
# the ECO's repairs, which then run without buffer removal.
set block [ord::get_db_block]
set port_buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
proc ::is_buffer_master {name} {
  return [regexp {^(BUF|HB)} $name]
}
set mended 0
set clock_ports {clk ring_clk}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $name in $clock_ports || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![::is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name eco_port_buffer_$mended
  incr mended
  puts "eco: port buffer on $name ([$bterm getIoType])"
}
puts "eco: $mended ports buffered again"

# Take off any buffer that the tile-input hold mending of the re-placed block
# put in front of a tile's clk pin: one HB1 delay cell drove u_tile_2/clk with
# 192 ps of slew, and flat timing read 181.6 ps of skew (runs/checks.rst).
# The mending leaves clock pins alone since commit 1cc5f22.
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lmx_tile"} {
    continue
  }
  foreach pin_name {clk ring_clk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^hold_delay} [[$driver getInst] getName]]} {
        lappend clock_buffers [[$driver getInst] getName]
        puts "eco: delay cell [[$driver getInst] getName] on [$inst getName]/$pin_name taken off"
      }
    }
  }
}
if {[llength $clock_buffers]} {
  remove_buffers [get_cells $clock_buffers]
}
puts "eco: [llength $clock_buffers] delay cells on tile clock pins taken off"

# With ECO_TILE_BALANCE set to 1, balance the tiles again on the
# extraction, before any repair. On the narrow-stack block the tiles' clock
# pins read 20.5 to 56.2 ps later at FF (30 to 68 ps at SS) in the
# extraction than in the global-route estimate that sized their clock delay
# chains, the top's registers 6.4 ps later, and hold repair then put 2,916
# hold buffers at the memory-response inputs, whose route stalled
# (runs/lmx_fabric/stacks.rst). A chain may lose stages as well as gain
# them. The block of commit a1587a5 read no hold miss at a tile input on its
# routed extraction, and there the balance took stages off five tiles and
# moved the worst setup slack from -39.50 to -64.35 ps (runs/reset_build.rst),
# so the stage leaves it out.
if {[info exists ::env(ECO_TILE_BALANCE)] && $::env(ECO_TILE_BALANCE)} {
  source flow/lmx_fabric/tile_clock_balance.tcl
  balance_tile_clocks eco 1
  report_worst_slack -max
  report_worst_slack -min
}

# Split the table entries' clock nets whose flops read over
# ECO_CLOCK_SPLIT_SLEW ps of slew at the slow corner on the extraction. Each
# entry's buffer (flow/lmx_fabric/cts.tcl) drives its flops over up to
# 88 x 36 um, and on the routed block of commit a1587a5 278 flop clock pins
# read over the sign-off limit of 60 ps at TT, up to 112.6 ps, on the
# flow's own extraction (runs/reset_build.rst): the wire, not the driver,
# sets that slew. The flops of such a net are cut in halves along the longer
# side of their box until each group spans at most ECO_CLOCK_SPLIT_SPAN um
# (width plus height). The group nearest the entry's buffer stays on it;
# each other group gets a BUFx12f of its own at its centre, fed from the
# same clock gate output, so that every flop keeps the same number of
# stages. Other loads of the net (the tree's load cells) stay on it.
proc ::split_groups {items span} {
  if {[llength $items] <= 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [::split_groups [lrange $sorted $half end] $span]]
}
set ::split_drivers {}
if {![info exists ::eco_moved]} {
  set ::eco_moved [dict create]
}
if {[info exists ::env(ECO_CLOCK_SPLIT_SLEW)]} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(ECO_CLOCK_SPLIT_SPAN) * $dbu}]
  # ECO_CLOCK_SPLIT_CELL names the groups' buffer (default BUFx12f)
  set split_cell [expr {[info exists ::env(ECO_CLOCK_SPLIT_CELL)] ? $::env(ECO_CLOCK_SPLIT_CELL) : "BUFx12f_ASAP7_75t_L"}]
  set split_master [[ord::get_db] findMaster $split_cell]
  set slow_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_SPLIT_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match entry_clock_buffer_* [$inst getName]] && $inst ni $slow_nets} {
        lappend slow_nets $inst
      }
    }
  }
  set added 0
  foreach driver $slow_nets {
    set source_net [[$driver findITerm A] getNet]
    set net [[$driver findITerm Y] getNet]
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
    # With ECO_CLOCK_SPLIT_HALVES set to 1, each such net is cut once, in
    # halves along the longer side of its flops' box
    if {[info exists ::env(ECO_CLOCK_SPLIT_HALVES)] && $::env(ECO_CLOCK_SPLIT_HALVES)} {
      if {[llength $items] > 2} {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $index $items]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      } else {
        set groups [list $items]
      }
    } else {
      set groups [::split_groups $items $span]
    }
    if {[llength $groups] < 2} {
      continue
    }
    # The group whose centre lies nearest the entry's buffer keeps it
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set centres {}
    set nearest 0
    set best -1
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres [list $x $y]
    }
    # With ECO_CLOCK_SPLIT_MOVE set to 1, the entry's buffer moves to the
    # centre of the group that it keeps. The tree step put each entry's
    # buffer at the centre of all its flops, so every entry's buffer stands
    # in the table's centre, where the ECO's route kept its violations
    # (runs/reset_build.rst); the kept group's centre lies beside it.
    if {[info exists ::env(ECO_CLOCK_SPLIT_MOVE)] && $::env(ECO_CLOCK_SPLIT_MOVE)} {
      lassign [lindex $centres $nearest] x y
      $driver setLocation [expr {int($x) - [[$driver getMaster] getWidth] / 2}] [expr {int($y) - [[$driver getMaster] getHeight] / 2}]
      dict set ::eco_moved [$driver getName] 1
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set group [lindex $groups $index]
      set centre [lindex $centres $index]
      set name entry_clock_split_$added
      set buffer [odb::dbInst_create $block $split_master $name]
      set split_net [odb::dbNet_create $block ${name}_net]
      $split_net setSigType CLOCK
      lassign $centre x y
      $buffer setLocation [expr {int($x) - [$split_master getWidth] / 2}] [expr {int($y) - [$split_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source_net
      [$buffer findITerm Y] connect $split_net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $split_net
      }
      incr added
    }
  }
  puts "eco: [llength $slow_nets] entry clock nets over $::env(ECO_CLOCK_SPLIT_SLEW) ps at a flop, $added buffers added to split them"
  # The split nets that kept their buffer, and the gates' output nets, still
  # carry the extraction of their old wires: the ECO of the working tree of
  # commit bf89efa then read their flops at over 62 ps and sized up 65 of
  # the kept buffers, whose groups span 30 um at most. Estimate those nets
  # from placement, as the new ones are.
  set estimated 0
  foreach driver $slow_nets {
    foreach pin_name {A Y} {
      est::estimate_parasitic_net [lindex [get_nets -of_objects [get_pins [$driver getName]/$pin_name]] 0]
      incr estimated
    }
  }
  puts "eco: $estimated nets of the split entries estimated from placement"
  set ::split_drivers [lmap driver $slow_nets {$driver getName}]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet entry_clock_split_*_net] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  puts [format "eco: worst flop clock slew on the new nets %.1f ps at the slow corner, estimated from placement" $worst]
  set worst 0.0
  foreach driver $slow_nets {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$driver getName]/Y]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  puts [format "eco: worst flop clock slew on the kept nets %.1f ps at the slow corner, estimated from placement" $worst]
}

# Give a stronger driver to each clock net whose register or clock-gate pins
# read over ECO_CLOCK_UPSIZE_SLEW ps at the slow corner on the extraction.
# Sign-off reads its clock slew limit of 60 ps at TT, where the schedule
# table's worst entry clock net (entry_clock_234_18659, eight flops over
# 85 um, a BUFx12f) read 66.25 ps, 75.0 at SS; the post-route swap of that
# BUFx12f to SL took it to 64.61 ps only (runs/lmx_fabric/stacks.rst).
if {[info exists ::env(ECO_CLOCK_UPSIZE_SLEW)]} {
  set strong [lindex [get_lib_cells BUFx24_ASAP7_75t_L] 0]
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_UPSIZE_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {$name ni $drivers && $name ni $::split_drivers && [regexp {^BUFx(12f|16f|10|8|6f|5|4f|4|3|2)_ASAP7_75t_} [get_property $inst ref_name]]} {
        lappend drivers $name
      }
    }
  }
  foreach name $drivers {
    puts "eco: clock driver $name ([get_property [get_cells $name] ref_name]) to BUFx24_ASAP7_75t_L"
    replace_cell [get_cells $name] $strong
  }
  puts "eco: [llength $drivers] clock drivers sized up"
}

# Split the data nets whose loads read over ECO_SLEW_SPLIT ps of slew at the
# slow corner on the extraction. On the routed block of commit a1587a5, 46
# nets read over 300 ps, up to 542.4 ps on a 265 um select net with four
# tile loads; a BUFx16f or INVx13 in place of each driver left 20 of them
# over 300 ps in the same session (the wire, not the driver, sets their
# slew), and the ECO's own repair_design, which judges a net on its
# placement estimate, left them as they were. The loads farther from the
# driver than half the net's reach get a BUFx12f of their own: at their
# centre when the net has eight loads or more, else half-way between the
# driver and their centre. Ports are left on the net.
if {[info exists ::env(ECO_SLEW_SPLIT)]} {
  set dbu [$block getDbUnitsPerMicron]
  set split_cell [lindex [get_lib_cells BUFx12f_ASAP7_75t_L] 0]
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $::env(ECO_SLEW_SPLIT)} {
      continue
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    if {$name ni $slow} {
      lappend slow $name
    }
  }
  set split 0
  foreach name $slow {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign $driver driver_x driver_y
    set reach 0
    foreach load $loads {
      lassign $load pin x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    set far_x 0.0
    set far_y 0.0
    foreach load $loads {
      lassign $load pin x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2.0} {
        lappend far [get_pins $pin]
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]
    if {[llength $loads] < 8} {
      set far_x [expr {($far_x + $driver_x) / 2.0}]
      set far_y [expr {($far_y + $driver_y) / 2.0}]
    }
    set location [list [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]]
    insert_buffer -buffer_cell $split_cell -net [get_nets $name] -load_pins $far \
      -location $location -buffer_name eco_slew_split_${split}_ -net_name eco_slew_split_${split}_
    puts [format "eco: slew split of %s, %d of %d loads, reach %.1f um, buffer at (%.1f, %.1f)" \
      $name [llength $far] [llength $loads] [expr {$reach / double($dbu)}] {*}$location]
    incr split
  }
  puts "eco: [llength $slow] nets over $::env(ECO_SLEW_SPLIT) ps at a load, $split split"
}
