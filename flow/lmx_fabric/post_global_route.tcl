# Block global route hook

# Repair slew and capacitance once more on the last global route. The flow
# repairs them before its last incremental route, which then lengthened a
# select net from 292 to 377 um, and sign-off read 355.8 ps on it against
# 320 (runs/lmx_fabric/slew_nets.rst).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# Put a delay cell in front of each tile input that hold repair left short,
# where its setup slack can carry the cell. On trial bt, hold repair resized
# the same cells for some 2,800 iterations at a valid input of u_tile_4 and
# gained nothing, while that input had setup slack to spare.
source flow/scripts/reference_register.tcl
proc ::tile_input_slacks {kind} {
  set slacks {}
  foreach pin [get_pins -quiet u_tile_*/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}
set delay_cell HB1xp67_ASAP7_75t_L
set mended 0
for {set round 0} {$round < 4} {incr round} {
  constraints_for_corner [lindex $::env(CORNERS) 0] $::env(FABRIC_SDC)
  set setup [::tile_input_slacks max]
  constraints_for_corner [lindex $::env(CORNERS) end] $::env(FABRIC_SDC)
  set short {}
  dict for {pin slack} [::tile_input_slacks min] {
    if {$slack < 5 && [dict exists $setup $pin] && [dict get $setup $pin] > 40} {
      lappend short $pin
    }
  }
  puts "post_global_route: round $round, [llength $short] tile inputs short of 5 ps of hold with setup to spare"
  if {![llength $short]} {
    break
  }
  if {[llength $short] > 200} {
    puts "post_global_route: more than 200 short inputs, none mended"
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -buffer_name hold_delay_$mended -net_name hold_delay_net_$mended
    incr mended
  }
}
puts "post_global_route: $mended delay cells at tile inputs"
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_check_types -max_slew -max_capacitance -violators
