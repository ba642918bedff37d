# Block global route hook

# The step's layer adjustment (flow/lmx_fabric/fastroute.tcl), set here as
# well, since the database keeps the floorplan step's
source $::env(FASTROUTE_TCL)

# Take the tree's non-default rules off the clock nets. With them, the router
# answered the table's congestion by dropping one net's rule at a time and
# running its extra iterations again for each.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: cleared the non-default rule of $cleared nets"

# Space the long nets with little setup slack from their neighbours, one
# free track on each side. On the block of commit 90e0d0a, coupling on four
# such spine nets cost the ring target's read path 95 ps between global
# route and the routed extraction (runs/lmx_fabric/grt_vs_route.rst).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# A routed database routed again by the ECO stage (ECO_FULL_ROUTE) already
# holds the rule: create_ndr then stops with ODB-1005.
set spine_space [[ord::get_db_block] findNonDefaultRule spine_space]
if {$spine_space eq "NULL"} {
  create_ndr -name spine_space -spacing {M4 *3 M5 *3 M6 *3 M7 *3}
  set spine_space [[ord::get_db_block] findNonDefaultRule spine_space]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spaced 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 40 * $dbu} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 25} {
      $net setNonDefaultRule $spine_space
      incr spaced
    }
  }
}
puts "pre_global_route: spaced $spaced nets"


# Bound the timing repair after global routing. Over every violating
# endpoint, an unbounded repair ran for three hours on the first tree run
# without converging; the flow's helper passes no iteration limit, so it is
# defined again here with one. The flow sources this hook inside a
# procedure, hence the global name.
# Setup and hold are repaired one after the other, each with the port
# budgets counted from the register that sign-off chooses at its corner
# (flow/scripts/reference_register.tcl). Hold repair is bounded at 1,000
# iterations: on trial t11 it reached its last worst slack (-32.6 ps, one
# valid pin) by the 10th and then ran 620 more without a change.
source flow/scripts/reference_register.tcl
source flow/lmx_fabric/tile_input_hold.tcl
proc ::repair_timing_helper {args} {
  constraints_for_corner [lindex $::env(CORNERS) 0] $::env(FABRIC_SDC)
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    {*}$args -max_iterations 3000 -verbose
  constraints_for_corner [lindex $::env(CORNERS) end] $::env(FABRIC_SDC)
  mend_tile_input_hold global_route $::env(HOLD_SLACK_MARGIN) 40 6 0
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args -max_iterations 1000 -verbose
}

