# ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb

# Note each cell's master before the edits
remove_fillers
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Note each net's pins, to find the nets that the edits touch
proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [[ord::get_db_block] getNets] {
  dict set pins_before [$net getName] [::net_pins $net]
}

# Route again in full where ECO_FULL_ROUTE is 1: every wire is dropped and
# global routing starts afresh. Otherwise start the incremental route before
# the constraints are read. With the clocks defined, the global router looked
# for guides on the clock nets and stopped (GRT-0703). On the block, the
# incremental route after 7,540 changed cells had not ended in 25 minutes.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
source $::env(FASTROUTE_TCL)
# ECO_GRT_ADJUSTMENT sets the layer adjustment of the incremental route in
# place of the flow's (a probe setting; the stage keeps the flow's 22%).
if {[info exists ::env(ECO_GRT_ADJUSTMENT)] && !$full_route} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_GRT_ADJUSTMENT)
  puts "eco: incremental global route with a layer adjustment of $::env(ECO_GRT_ADJUSTMENT)"
}
if {!$full_route} {
  global_route -start_incremental
}

# Constraints and the flow's extraction at both corners. With ECO_SPEF_FIRST
# set to 1 the extraction is read first, so that the constraints' reference
# register for the port budgets is chosen on extracted timing; the tile's
# recorded ECO read the constraints first.
proc read_eco_extraction {source_dir} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
  }
}
set ::clock_tree_built 1
if {[info exists ::env(ECO_SPEF_FIRST)] && $::env(ECO_SPEF_FIRST)} {
  read_eco_extraction $source_dir
  source $::env(ECO_SDC)
} else {
  source $::env(ECO_SDC)
  read_eco_extraction $source_dir
}
set_propagated_clock [all_clocks]
# With ECO_ESTIMATE_NEW set to 1, the nets that the repairs below create or
# change are estimated from placement, while every other net keeps the
# extraction. Without it a new net has no parasitics at all: on the block's
# ECO database hold repair put an HB4 hold buffer in front of 80.6 fF of
# memory-response valid wiring, seen as a free net, and sign-off read 1.18 ns
# of slew and -892.5 ps of setup behind it.
set estimate_new [expr {[info exists ::env(ECO_ESTIMATE_NEW)] && $::env(ECO_ESTIMATE_NEW)}]
if {$estimate_new} {
  est::set_parasitics_src placement
}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Make the level's own edits
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}

# Repair slew and capacitance at both corners, then setup where asked, then
# hold. With ECO_SPEF_FIRST, setup repair counts the port budgets from the
# register that a sign-off session of the slow corner chooses, and hold
# repair from that of the fast corner (flow/scripts/reference_register.tcl).
set corner_reference [expr {[info exists ::env(ECO_SPEF_FIRST)] && $::env(ECO_SPEF_FIRST)}]
source flow/scripts/reference_register.tcl
repair_design -slew_margin 5 -cap_margin 5
# ECO_SETUP_TNS is the share of violating endpoints to repair (default 0,
# the worst one) and ECO_SETUP_MARGIN the slack to reach (default 0 ps).
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  if {$corner_reference} {
    constraints_for_corner [lindex $::env(CORNERS) 0] $::env(ECO_SDC)
  }
  set tns [expr {[info exists ::env(ECO_SETUP_TNS)] ? $::env(ECO_SETUP_TNS) : 0}]
  set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
  # ECO_SETUP_ARGS adds options, such as -skip_buffer_removal
  set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
  repair_timing -setup -setup_margin $margin -repair_tns $tns -max_iterations 3000 -verbose {*}$setup_args
}
if {$corner_reference} {
  constraints_for_corner [lindex $::env(CORNERS) end] $::env(ECO_SDC)
  report_worst_slack -min
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# The level's own hold edits after the repair, on the same extraction
if {[info exists ::env(ECO_HOLD_EDITS)]} {
  source $::env(ECO_HOLD_EDITS)
}
# Repair slew and capacitance again on the estimates of the new nets, in
# case hold repair left a buffer that drives more than it can
if {$estimate_new} {
  repair_design -slew_margin 5 -cap_margin 5
}
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Place new and resized cells, leave the rest where it is. With
# ECO_VT_IN_PLACE set to 1, a cell whose master changed only in threshold
# voltage keeps its place and its wires:
# the kit's L, R and SL masters of a cell differ only in their implant
# layers, with the same outline and pin shapes. On the narrow-stack block's
# ECO such a swap (place17061, to BUFx2_ASAP7_75t_SL) was legalised one row
# down, and its input net routed again at twice its length.
proc ::vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set vt_in_place [expr {[info exists ::env(ECO_VT_IN_PLACE)] && $::env(ECO_VT_IN_PLACE)}]
# A cell that the level's edits moved (the dictionary ::eco_moved) is placed
# again as well, and listed as "moved".
if {![info exists ::eco_moved]} {
  set ::eco_moved [dict create]
}
set fixed {}
set changed {}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && ![dict exists $::eco_moved $name] && ([dict get $before $name] eq $master
      || ($vt_in_place && [::vt_base [dict get $before $name]] eq [::vt_base $master]))} {
    if {[dict get $before $name] ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: $swapped cells swapped in threshold voltage in place"
puts "eco: [llength $changed] new or resized cells"
# List them (name, master, master before or "new") beside the results
set listing [open $::env(RESULTS_DIR)/eco_changed.txt w]
foreach inst $changed {
  set name [$inst getName]
  set old [expr {![dict exists $before $name] ? "new" : ([dict get $before $name] eq [[$inst getMaster] getName] ? "moved" : [dict get $before $name])}]
  puts $listing "$name [[$inst getMaster] getName] $old"
}
close $listing
# ECO_KEEP_OUT is a box "x0 y0 x1 y1" in um: each new, resized or moved
# cell whose centre lies in it goes to the nearer of its left and right
# edges, at the same height, before legalisation, so that the box gets no
# cell beyond those it had. The block's own route and every ECO route of it
# kept their last violations in the schedule table's centre, where the
# repairs and the entry clock split put 280 of their cells
# (runs/reset_build.rst). The repairs' view does not see these moves.
if {[info exists ::env(ECO_KEEP_OUT)] && [llength $changed]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $::env(ECO_KEEP_OUT) {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
  set kept_out 0
  foreach inst $changed {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre_x < $keep_x0 || $centre_x > $keep_x1 || $centre_y < $keep_y0 || $centre_y > $keep_y1} {
      continue
    }
    set width [$box getDX]
    if {$centre_x - $keep_x0 <= $keep_x1 - $centre_x} {
      set x [expr {$keep_x0 - $width}]
    } else {
      set x $keep_x1
    }
    $inst setLocation $x [$box yMin]
    incr kept_out
  }
  puts "eco: $kept_out new, resized or moved cells taken out of the box $::env(ECO_KEEP_OUT) um"
}
# ECO_PAD_SITES keeps that many free sites on each side of every new or
# resized cell, so that no unchanged cell gets a new neighbour. On the
# re-placed block the changed-net route stopped three times on pins of
# unchanged flops in the schedule table, where the repair had put its
# cells, that it found without an access point (DRT-1231).
set pad [expr {[info exists ::env(ECO_PAD_SITES)] ? $::env(ECO_PAD_SITES) : 0}]
if {$pad > 0 && [llength $changed]} {
  set padded [get_cells [lmap inst $changed {$inst getName}]]
  set_placement_padding -instances $padded -left $pad -right $pad
  puts "eco: [llength $changed] new or resized cells padded by $pad sites a side"
}
detailed_placement
if {$pad > 0 && [llength $changed]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the signal nets that the source's detailed route left in a
# violation. On the re-placed block one net kept a short to VSS on M3 from
# the 20th iteration to the last.
set dirty {}
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set dirty $name 1
      }
    }
  }
  close $report
  puts "eco: [dict size $dirty] signal nets in violation in $::env(ECO_DRC_REPORT)"
}

# Keep the routing where no cell changed
if {![llength $changed] && ![dict size $dirty]} {
  puts "eco: no cell changed, the routing stays"
} else {
  # Drop the wires of the nets that the edits touched where ECO_REROUTE is
  # "changed", else of every signal net, keeping the guides. With only the
  # changed nets' wires dropped, detailed routing of the tile once stopped
  # after 77 minutes on a pin of an untouched net (DRT-1231); the route then
  # starts again with every wire dropped.
  set changed_only [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "changed"}]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [::net_pins $net]} {
      dict set touched $name 1
    }
  }
  set touched [dict merge $touched $dirty]
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$changed_only && ![dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "eco: [llength $changed] cells changed, $nets nets to route again"

  # With ECO_STOP_BEFORE_ROUTE set to 1 (a probe, not the stage), write the
  # database before the route, and stop
  if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
    write_db $::env(RESULTS_DIR)/eco_before_route.odb
    puts "eco: stopped before the route, wrote $::env(RESULTS_DIR)/eco_before_route.odb"
    exit
  }

  # Route again
  if {$full_route} {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    set resistance_aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware
  } else {
    # ECO_GRT_ARGS adds options to the incremental route, such as
    # -resistance_aware. Without it the incremental route of the narrow-stack
    # block's ECO sent its new long nets round the congested spine on M2 and
    # M3: net17061 (111 um between its pins) got guides down to the die's
    # south edge and back and was routed 269 um long, 166 um of it on M2 and
    # M3 (133 um before the ECO); 20 of the 23 slew pins and the worst setup
    # path of its sign-off run lay on such nets. Probes of the same repair
    # stopped after this route (ECO_STOP_AFTER_GRT): guides of the 294 nets
    # 25,102 um, 13,276 um of them on M2 and M3, with the flow's 22% layer
    # adjustment alone; 22,451 and 3,095 um with -resistance_aware; 22,488
    # and 22,251 um with it and 10% or 0% (runs/lmx_fabric/stacks.rst).
    set grt_args [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : ""}]
    global_route -end_incremental {*}$grt_args
  }
  # Keep the database with its guides after the global route, as the flow
  # keeps one after each step
  write_db $::env(RESULTS_DIR)/eco_grt.odb
  puts "eco: wrote $::env(RESULTS_DIR)/eco_grt.odb"
  # With ECO_STOP_AFTER_GRT set to 1 (a probe, not the stage), list the
  # guides of the nets routed again against their pins' half-perimeter, and
  # stop
  if {[info exists ::env(ECO_STOP_AFTER_GRT)] && $::env(ECO_STOP_AFTER_GRT)} {
    source flow/scripts/eco_guides.tcl
    ::report_guides $touched $::env(RESULTS_DIR)/eco_guides.txt
    exit
  }
  # Route, moving the cell of any pin found without an access point. The
  # cells listed in ECO_MOVE_CELLS, whose pins stopped earlier routes in
  # that way, are moved first.
  source flow/scripts/eco_route.tcl
  if {[info exists ::env(ECO_MOVE_CELLS)]} {
    set list [open $::env(ECO_MOVE_CELLS)]
    foreach line [split [read $list] "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string index $name 0] eq "#"} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name of $::env(ECO_MOVE_CELLS) in the database"
      }
      ::move_cell $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    close $list
  }
  set failed [::eco_detailed_route 4]
  if {$failed} {
    if {!$changed_only} {
      error $::route_error
    }
    puts "eco: detailed routing of the changed nets stopped, routing every net again"
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}[::eco_route_args]
  }
}
# With ECO_VT_PASS set to 1, extract the routed database and swap cells in
# threshold voltage where the routed nets miss setup or slew
# (flow/scripts/eco_vt.tcl): ECO_VT_SETUP_MARGIN, ECO_VT_CLOCK_SLEW and
# ECO_VT_HOLD_FLOOR in ps. The setup rounds read the port budgets from the
# slow corner's reference register, the hold check from the fast corner's.
if {[info exists ::env(ECO_VT_PASS)] && $::env(ECO_VT_PASS)} {
  write_db $::env(RESULTS_DIR)/eco_routed.odb
  source flow/scripts/eco_vt.tcl
  ::eco_extract $::env(RESULTS_DIR)/eco_routed.odb $::env(RESULTS_DIR)/eco_route.spef
  if {$corner_reference} {
    constraints_for_corner [lindex $::env(CORNERS) 0] $::env(ECO_SDC)
  }
  set swaps [::eco_vt_setup $::env(ECO_VT_SETUP_MARGIN) 4 $::env(ECO_VT_CLOCK_SLEW)]
  if {$corner_reference} {
    constraints_for_corner [lindex $::env(CORNERS) end] $::env(ECO_SDC)
  }
  ::eco_vt_undo_hold $swaps $::env(ECO_VT_HOLD_FLOOR)
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
