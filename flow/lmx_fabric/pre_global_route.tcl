# Block global route hook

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


# Bound the timing repair after global routing. Over every violating
# endpoint, an unbounded repair ran for three hours on the first tree run
# without converging; the flow's helper passes no iteration limit, so it is
# defined again here with one. The flow sources this hook inside a
# procedure, hence the global name.
proc ::repair_timing_helper {args} {
  set margins {}
  foreach {name flag} {SETUP_SLACK_MARGIN -setup_margin HOLD_SLACK_MARGIN -hold_margin TNS_END_PERCENT -repair_tns} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend margins $flag $::env($name)
    }
  }
  log_cmd repair_timing {*}$margins {*}$args -max_iterations 3000 -verbose
}
